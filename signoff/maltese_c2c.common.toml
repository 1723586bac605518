# Sign-off settings that every configuration shares: macros, port drivers, listed constant and
# unread ports, crossings, scan and the size and link goals. Each configuration includes this
# file beside the locked limits and the bump sites of its outline (NAME.power.toml).

[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.v"]

# The layout reads a run-time copy of the platform's abstract whose supply stripes start clear of
# the pins (scripts/macro_lef.tcl); make writes it before synthesis.
[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]
lef = "build/flow/platform/fakeregfile_128x64.lef"

# Drivers and loads of the specification's port budgets; the budgets
# themselves come from the locked entries, which bind first.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.0]
output_ns = [0.0, 0.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Constant fields of the outgoing formats, as the interface chapter fixes them:
# the request and data slots' zero fields, DataID[0] and the top opcode bits of
# write data, and on the mesh the CompData opcode, BE all ones, the upper DBID
# bits (the link tag is 8 bits), CCID, PCrdType and the zero fields.
[[allow]]
what = "constant_output"
names = [
  "d2d_tx_data[114]", "d2d_tx_data[115]", "d2d_tx_data[116]", "d2d_tx_data[117]", "d2d_tx_data[118]", "d2d_tx_data[119]",
  "d2d_tx_data[120]", "d2d_tx_data[121]", "d2d_tx_data[122]", "d2d_tx_data[123]", "d2d_tx_data[124]", "d2d_tx_data[125]",
  "d2d_tx_data[126]", "d2d_tx_data[424]", "d2d_tx_data[428]", "d2d_tx_data[429]", "d2d_tx_data[430]", "d2d_tx_data[431]",
  "d2d_tx_data[432]", "d2d_tx_data[433]", "d2d_tx_data[434]", "d2d_tx_data[435]", "d2d_tx_data[436]", "d2d_tx_data[437]",
  "d2d_tx_data[438]", "d2d_tx_data[439]", "d2d_tx_data[440]", "d2d_tx_data[441]", "d2d_tx_data[442]", "d2d_tx_data[443]",
  "d2d_tx_data[444]", "d2d_tx_data[445]", "d2d_tx_data[446]", "d2d_tx_data[447]", "d2d_tx_data[448]", "d2d_tx_data[449]",
  "d2d_tx_data[450]", "d2d_tx_data[451]", "d2d_tx_data[452]", "d2d_tx_data[453]", "d2d_tx_data[454]", "d2d_tx_data[455]",
  "d2d_tx_data[456]", "d2d_tx_data[457]", "d2d_tx_data[458]", "d2d_tx_data[459]", "d2d_tx_data[460]", "d2d_tx_data[461]",
  "d2d_tx_data[462]", "d2d_tx_data[463]", "d2d_tx_data[464]", "d2d_tx_data[465]", "d2d_tx_data[466]", "d2d_tx_data[467]",
  "d2d_tx_data[468]", "d2d_tx_data[469]", "d2d_tx_data[470]", "d2d_tx_data[471]", "d2d_tx_data[472]", "d2d_tx_data[473]",
  "d2d_tx_data[474]", "d2d_tx_data[475]", "d2d_tx_data[476]", "d2d_tx_data[477]", "d2d_tx_data[478]", "d2d_tx_data[479]",
  "d2d_tx_data[480]", "d2d_tx_data[481]", "d2d_tx_data[482]", "d2d_tx_data[483]", "d2d_tx_data[484]", "d2d_tx_data[485]",
  "d2d_tx_data[486]", "d2d_tx_data[487]", "d2d_tx_data[488]", "d2d_tx_data[489]", "d2d_tx_data[490]", "d2d_tx_data[491]",
  "d2d_tx_data[492]", "d2d_tx_data[493]", "d2d_tx_data[494]", "d2d_tx_data[495]", "d2d_tx_data[496]", "d2d_tx_data[497]",
  "d2d_tx_data[498]", "d2d_tx_data[499]", "d2d_tx_data[500]", "d2d_tx_data[501]", "d2d_tx_data[502]", "d2d_tx_data[503]",
  "d2d_tx_data[504]", "d2d_tx_data[505]", "d2d_tx_data[506]", "d2d_tx_data[507]", "d2d_tx_data[508]", "d2d_tx_data[509]",
  "d2d_tx_data[510]", "mesh_txdat_flit[49]", "mesh_txdat_flit[50]", "mesh_txdat_flit[51]", "mesh_txdat_flit[52]", "mesh_txdat_flit[66]",
  "mesh_txdat_flit[67]", "mesh_txdat_flit[68]", "mesh_txdat_flit[69]", "mesh_txdat_flit[70]", "mesh_txdat_flit[71]", "mesh_txdat_flit[75]",
  "mesh_txdat_flit[76]", "mesh_txdat_flit[77]", "mesh_txdat_flit[78]", "mesh_txdat_flit[79]", "mesh_txdat_flit[80]", "mesh_txdat_flit[81]",
  "mesh_txdat_flit[82]", "mesh_txdat_flit[83]", "mesh_txdat_flit[84]", "mesh_txdat_flit[85]", "mesh_txdat_flit[86]", "mesh_txdat_flit[87]",
  "mesh_txdat_flit[88]", "mesh_txdat_flit[89]", "mesh_txdat_flit[90]", "mesh_txdat_flit[91]", "mesh_txdat_flit[92]", "mesh_txdat_flit[93]",
  "mesh_txdat_flit[94]", "mesh_txdat_flit[95]", "mesh_txdat_flit[96]", "mesh_txdat_flit[97]", "mesh_txdat_flit[98]", "mesh_txdat_flit[99]",
  "mesh_txdat_flit[100]", "mesh_txdat_flit[101]", "mesh_txdat_flit[102]", "mesh_txdat_flit[103]", "mesh_txdat_flit[104]", "mesh_txdat_flit[105]",
  "mesh_txdat_flit[106]", "mesh_txdat_flit[107]", "mesh_txdat_flit[108]", "mesh_txdat_flit[109]", "mesh_txdat_flit[110]", "mesh_txdat_flit[111]",
  "mesh_txrsp_flit[59]", "mesh_txrsp_flit[60]", "mesh_txrsp_flit[61]", "mesh_txrsp_flit[62]", "mesh_txrsp_flit[63]", "mesh_txrsp_flit[64]",
  "mesh_txrsp_flit[65]", "mesh_txrsp_flit[66]", "mesh_txrsp_flit[68]", "mesh_txrsp_flit[69]", "mesh_txrsp_flit[70]", "mesh_txrsp_flit[71]",
]
reason = "fields that the interface chapter fixes to a constant"

# Opcode[4] of the response flit. Every opcode that the bridge sends on TXRSP (Comp, DBIDResp,
# CompDBIDResp, ReadReceipt) has bit 4 clear, so synthesis removes the register behind the bit.
[[allow]]
what = "constant_output"
names = ["mesh_txrsp_flit[42]"]
reason = "Opcode[4] of the response flit: no opcode that the interface chapter lets the bridge send on TXRSP sets it"

# Inputs that the interface chapter says the bridge ignores: AHB-Lite
# attributes and the low address bits (word accesses only), the write data
# above the widest register, the zero and opcode fields of the received slots,
# the mesh write beat's routing and response fields (beats are routed by
# TxnID), and AllowRetry and PCrdType of a mesh request, which the bridge sets.
[[allow]]
what = "unread_input"
names = [
  "ahb_haddr[0]", "ahb_haddr[1]", "ahb_hburst", "ahb_hprot", "ahb_hsize", "ahb_htrans[0]",
  "ahb_hwdata[11]", "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]",
  "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]",
  "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]",
  "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]", "d2d_rx_data[26]", "d2d_rx_data[27]", "d2d_rx_data[28]",
  "d2d_rx_data[29]", "d2d_rx_data[30]", "d2d_rx_data[31]", "d2d_rx_data[32]", "d2d_rx_data[33]", "d2d_rx_data[34]",
  "d2d_rx_data[35]", "d2d_rx_data[36]", "d2d_rx_data[37]", "d2d_rx_data[38]", "d2d_rx_data[39]", "d2d_rx_data[40]",
  "d2d_rx_data[41]", "d2d_rx_data[42]", "d2d_rx_data[43]", "d2d_rx_data[44]", "d2d_rx_data[45]", "d2d_rx_data[46]",
  "d2d_rx_data[47]", "d2d_rx_data[48]", "d2d_rx_data[49]", "d2d_rx_data[50]", "d2d_rx_data[51]", "d2d_rx_data[52]",
  "d2d_rx_data[53]", "d2d_rx_data[54]", "d2d_rx_data[55]", "d2d_rx_data[56]", "d2d_rx_data[57]", "d2d_rx_data[58]",
  "d2d_rx_data[59]", "d2d_rx_data[60]", "d2d_rx_data[61]", "d2d_rx_data[62]", "d2d_rx_data[63]", "d2d_rx_data[64]",
  "d2d_rx_data[65]", "d2d_rx_data[66]", "d2d_rx_data[67]", "d2d_rx_data[68]", "d2d_rx_data[69]", "d2d_rx_data[70]",
  "d2d_rx_data[71]", "d2d_rx_data[72]", "d2d_rx_data[73]", "d2d_rx_data[74]", "d2d_rx_data[75]", "d2d_rx_data[76]",
  "d2d_rx_data[77]", "d2d_rx_data[78]", "d2d_rx_data[79]", "d2d_rx_data[80]", "d2d_rx_data[81]", "d2d_rx_data[82]",
  "d2d_rx_data[83]", "d2d_rx_data[84]", "d2d_rx_data[85]", "d2d_rx_data[86]", "d2d_rx_data[87]", "d2d_rx_data[88]",
  "d2d_rx_data[89]", "d2d_rx_data[90]", "d2d_rx_data[91]", "d2d_rx_data[92]", "d2d_rx_data[93]", "d2d_rx_data[94]",
  "d2d_rx_data[95]", "d2d_rx_data[96]", "d2d_rx_data[97]", "d2d_rx_data[98]", "d2d_rx_data[99]", "d2d_rx_data[100]",
  "d2d_rx_data[101]", "d2d_rx_data[102]", "d2d_rx_data[103]", "d2d_rx_data[104]", "d2d_rx_data[105]", "d2d_rx_data[106]",
  "d2d_rx_data[107]", "d2d_rx_data[108]", "d2d_rx_data[109]", "d2d_rx_data[110]", "d2d_rx_data[111]", "d2d_rx_data[112]",
  "d2d_rx_data[113]", "d2d_rx_data[114]", "d2d_rx_data[115]", "d2d_rx_data[116]", "d2d_rx_data[117]", "d2d_rx_data[118]",
  "d2d_rx_data[119]", "d2d_rx_data[120]", "d2d_rx_data[121]", "d2d_rx_data[122]", "d2d_rx_data[123]", "d2d_rx_data[124]",
  "d2d_rx_data[125]", "d2d_rx_data[126]", "d2d_rx_data[392]", "d2d_rx_data[393]", "d2d_rx_data[394]", "d2d_rx_data[395]",
  "d2d_rx_data[403]", "d2d_rx_data[404]", "d2d_rx_data[405]", "d2d_rx_data[406]", "d2d_rx_data[407]", "d2d_rx_data[408]",
  "d2d_rx_data[409]", "d2d_rx_data[410]", "d2d_rx_data[411]", "d2d_rx_data[412]", "d2d_rx_data[413]", "d2d_rx_data[414]",
  "d2d_rx_data[415]", "d2d_rx_data[416]", "d2d_rx_data[417]", "d2d_rx_data[418]", "d2d_rx_data[419]", "d2d_rx_data[420]",
  "d2d_rx_data[421]", "d2d_rx_data[422]", "d2d_rx_data[423]", "d2d_rx_data[424]", "d2d_rx_data[425]", "d2d_rx_data[426]",
  "d2d_rx_data[427]", "d2d_rx_data[428]", "d2d_rx_data[429]", "d2d_rx_data[430]", "d2d_rx_data[431]", "d2d_rx_data[432]",
  "d2d_rx_data[433]", "d2d_rx_data[434]", "d2d_rx_data[435]", "d2d_rx_data[436]", "d2d_rx_data[437]", "d2d_rx_data[438]",
  "d2d_rx_data[439]", "d2d_rx_data[440]", "d2d_rx_data[441]", "d2d_rx_data[442]", "d2d_rx_data[443]", "d2d_rx_data[444]",
  "d2d_rx_data[445]", "d2d_rx_data[446]", "d2d_rx_data[447]", "d2d_rx_data[448]", "d2d_rx_data[449]", "d2d_rx_data[450]",
  "d2d_rx_data[451]", "d2d_rx_data[452]", "d2d_rx_data[453]", "d2d_rx_data[454]", "d2d_rx_data[455]", "d2d_rx_data[456]",
  "d2d_rx_data[457]", "d2d_rx_data[458]", "d2d_rx_data[459]", "d2d_rx_data[460]", "d2d_rx_data[461]", "d2d_rx_data[462]",
  "d2d_rx_data[463]", "d2d_rx_data[464]", "d2d_rx_data[465]", "d2d_rx_data[466]", "d2d_rx_data[467]", "d2d_rx_data[468]",
  "d2d_rx_data[469]", "d2d_rx_data[470]", "d2d_rx_data[471]", "d2d_rx_data[472]", "d2d_rx_data[473]", "d2d_rx_data[474]",
  "d2d_rx_data[475]", "d2d_rx_data[476]", "d2d_rx_data[477]", "d2d_rx_data[478]", "d2d_rx_data[479]", "d2d_rx_data[480]",
  "d2d_rx_data[481]", "d2d_rx_data[482]", "d2d_rx_data[483]", "d2d_rx_data[484]", "d2d_rx_data[485]", "d2d_rx_data[486]",
  "d2d_rx_data[487]", "d2d_rx_data[488]", "d2d_rx_data[489]", "d2d_rx_data[490]", "d2d_rx_data[491]", "d2d_rx_data[492]",
  "d2d_rx_data[493]", "d2d_rx_data[494]", "d2d_rx_data[495]", "d2d_rx_data[496]", "d2d_rx_data[497]", "d2d_rx_data[498]",
  "d2d_rx_data[499]", "d2d_rx_data[500]", "d2d_rx_data[501]", "d2d_rx_data[502]", "d2d_rx_data[503]", "d2d_rx_data[504]",
  "d2d_rx_data[505]", "d2d_rx_data[506]", "d2d_rx_data[507]", "d2d_rx_data[508]", "d2d_rx_data[509]", "d2d_rx_data[510]",
  "mesh_rxdat_flit[0]", "mesh_rxdat_flit[1]", "mesh_rxdat_flit[2]", "mesh_rxdat_flit[3]", "mesh_rxdat_flit[4]", "mesh_rxdat_flit[5]",
  "mesh_rxdat_flit[6]", "mesh_rxdat_flit[7]", "mesh_rxdat_flit[8]", "mesh_rxdat_flit[9]", "mesh_rxdat_flit[10]", "mesh_rxdat_flit[11]",
  "mesh_rxdat_flit[12]", "mesh_rxdat_flit[13]", "mesh_rxdat_flit[14]", "mesh_rxdat_flit[15]", "mesh_rxdat_flit[16]", "mesh_rxdat_flit[17]",
  "mesh_rxdat_flit[18]", "mesh_rxdat_flit[19]", "mesh_rxdat_flit[20]", "mesh_rxdat_flit[21]", "mesh_rxdat_flit[22]", "mesh_rxdat_flit[23]",
  "mesh_rxdat_flit[24]", "mesh_rxdat_flit[25]", "mesh_rxdat_flit[38]", "mesh_rxdat_flit[39]", "mesh_rxdat_flit[40]", "mesh_rxdat_flit[41]",
  "mesh_rxdat_flit[42]", "mesh_rxdat_flit[43]", "mesh_rxdat_flit[44]", "mesh_rxdat_flit[45]", "mesh_rxdat_flit[46]", "mesh_rxdat_flit[47]",
  "mesh_rxdat_flit[48]", "mesh_rxdat_flit[53]", "mesh_rxdat_flit[54]", "mesh_rxdat_flit[55]", "mesh_rxdat_flit[56]", "mesh_rxdat_flit[57]",
  "mesh_rxdat_flit[58]", "mesh_rxdat_flit[59]", "mesh_rxdat_flit[60]", "mesh_rxdat_flit[61]", "mesh_rxdat_flit[62]", "mesh_rxdat_flit[63]",
  "mesh_rxdat_flit[64]", "mesh_rxdat_flit[65]", "mesh_rxdat_flit[66]", "mesh_rxdat_flit[67]", "mesh_rxdat_flit[68]", "mesh_rxdat_flit[69]",
  "mesh_rxdat_flit[70]", "mesh_rxdat_flit[71]", "mesh_rxdat_flit[74]", "mesh_rxdat_flit[75]", "mesh_rxdat_flit[76]", "mesh_rxdat_flit[77]",
  "mesh_rxdat_flit[78]", "mesh_rxdat_flit[79]", "mesh_rxreq_flit[97]", "mesh_rxreq_flit[100]", "mesh_rxreq_flit[101]", "mesh_rxreq_flit[102]",
  "mesh_rxreq_flit[103]",
]
reason = "fields and attributes that the interface chapter says are ignored"

# Clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_core_reset_sync.u_stage1", "u_core_reset_sync.u_stage2", "u_register_block.u_pin_sync.stage1"]
modes = ["func"]
reason = "core reset pin into its own synchronizer, and into the fabric so that an access during a core reset ends with ERROR even with clk_core stopped"

[[crossing]]
scheme = "reset"
from = ["rst_fabric_n"]
to = ["u_fabric_reset_sync.u_stage1", "u_fabric_reset_sync.u_stage2"]
modes = ["func"]
reason = "fabric reset pin into its own synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_block.access_request", "u_register_block.core_ack", "u_register_block.reset_notice", "u_register_block.reset_seen"]
reason = "four-phase request and acknowledge of each register access, and the core's reset notice and its echo"

[[crossing]]
scheme = "qualified"
from = ["u_register_block.access_address", "u_register_block.access_write", "u_register_block.access_wdata", "u_register_block.core_rdata"]
reason = "held stable by the four-phase handshake from before the request (or acknowledge) is raised until it is seen back, and captured only under the synchronized request or acknowledge"

# Scan chains are stitched after global placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the 16 scan chains are stitched after global placement and ordered again after the clock tree; scan_out is tied low in the RTL until then"

# The specification's planned size is 48,000 cells, so hold synthesis to 1.5
# times that, as the size check does for its own setting.
[[goal]]
figure = "logic_cells"
max = 72000

# 95% of the link's peak of 67.84 GB/s, unrounded
[[goal]]
figure = "bench_link_gbps"
min = 64.45

# Synthesis lets a register store the complement of its RTL value, as every flop has only QN and
# would otherwise need an inverter behind it. The rtl check cannot pair such registers, so these
# groups, each a register with a complemented bit, rest on its random runs and so does what they
# feed; the project's equivalence check proves the placed netlist equal to the RTL register by
# register, in either polarity. The list is written from the synthesized netlist by
# scripts/register_polarity.py --retimed, and make check-retimed compares it with this one.
[[retimed]]
registers = ["u_fabric_reset_sync.stage4", "u_mesh_egress.dat_credit_in", "u_mesh_egress.dat_sent",
  "u_mesh_egress.rsp_credit_in", "u_mesh_egress.rsp_sent",
  "u_mesh_egress.u_data_queue.g_entry*.value", "u_mesh_egress.u_own_queue.g_entry*.value",
  "u_mesh_egress.u_response_queue.g_entry*.value", "u_mesh_ingress.credits_home",
  "u_mesh_ingress.dat_credit", "u_mesh_ingress.dat_pin_valid", "u_mesh_ingress.head_class",
  "u_mesh_ingress.pin_link_active", "u_mesh_ingress.req_credit", "u_mesh_ingress.req_pin_valid",
  "u_mesh_ingress.request_flit", "u_mesh_ingress.request_tag", "u_mesh_ingress.request_valid",
  "u_mesh_ingress.u_request_queue.g_entry*.value", "u_mesh_link.mesh_stopped",
  "u_packer.issue_valid", "u_packer.skid_data_valid", "u_packer.skid_request",
  "u_packer.skid_request_valid", "u_packer.u_data_queue.g_entry*.value",
  "u_packer.u_issue_queue.g_entry*.value", "u_packer.u_reissue_queue.g_entry*.value",
  "u_register_block.core_armed", "u_register_block.u_pin_sync.stage2",
  "u_request_store.bank_selected", "u_response_table.forward_word", "u_reverse_map.remap_valid",
  "u_tracker.entry*.dataless_r", "u_tracker.entry*.expect_r", "u_tracker.entry*.fetched_r",
  "u_tracker.entry*.ordered_r", "u_tracker.entry*.write_r", "u_tracker.u_grant_pick.bank_count",
  "u_tracker.u_grant_pick.entry*.match_r", "u_tracker.u_grant_pick.stage_last",
  "u_tracker.u_grant_pick.stage_tag", "u_tracker.u_grant_pick.stage_type",
  "u_tracker.u_reissue_queue.entry*.pending_r", "u_tracker.u_reissue_queue.pending_last",
  "u_tracker.u_reissue_queue.reissue_pcrdtype", "u_tracker.u_reissue_queue.reissue_tag",
  "u_tracker.u_tag_alloc.line_hit", "u_tracker.u_tag_alloc.plain_hit",
  "u_tracker.u_tags_in_use.group_count", "u_unpacker.data_dataid", "u_unpacker.data_payload",
  "u_unpacker.data_resp", "u_unpacker.data_resperr", "u_unpacker.data_tag", "u_unpacker.link_up",
  "u_unpacker.marker_pin", "u_write_data_store.be_write_beat", "u_write_data_store.be_write_data",
  "u_write_data_store.be_write_enable", "u_write_data_store.be_write_line",
  "u_write_data_store.read_select", "u_write_data_store.write_data"]
reason = "synthesis stores the complement of these registers, or of some of their bits, in QN-only flops to save the inverter behind QN; the registers keep their names, and the project's equivalence check proves the placed netlist equal to the RTL"

# The rtl check pairs none of the FIFO pointers and counts and the reservation counts below in
# release 3.0's first base, and most of them in release 2.1's base too; it lists each as only in
# the RTL and only in the netlist. Their top values cannot be reached, so synthesis may build next states that differ
# from the RTL's only there, which the check's one-step comparison from any state would not
# accept; that cause was not traced gate by gate. None stores a complement, so the list above
# does not name them, and in release 3.0 no listed register reaches the reissue queue's write
# pointer. The RTL side names a FIFO's count by the wire it drives (u_packer.issue_count,
# response_queue_count). The project's equivalence check proves them, as every register.
# u_mesh_egress.u_response_queue.read_pointer joined the list in release 3.1: in the tall
# derivative's netlist (the same synthesized netlist as the base's) the check paired this pointer
# while the same FIFO's count and write pointer stay unpaired, and from start states that make no
# consistent FIFO its random runs saw the queue's outputs (mesh_txrsp_flitv, mesh_txrsp_flit[41])
# differ; release 3.0's base paired none of the three.
[[retimed]]
registers = ["response_queue_count", "u_mesh_egress.u_own_queue.read_pointer",
  "u_mesh_egress.u_response_queue.count", "u_mesh_egress.u_response_queue.read_pointer",
  "u_mesh_egress.u_response_queue.write_pointer",
  "u_mesh_ingress.issue_reserved", "u_mesh_ingress.u_request_queue.read_pointer",
  "u_packer.data_reserved", "u_packer.issue_count", "u_packer.reissue_count",
  "u_packer.u_issue_queue.count", "u_packer.u_issue_queue.write_pointer",
  "u_packer.u_reissue_queue.count", "u_packer.u_reissue_queue.write_pointer"]
reason = "the rtl check pairs none of these FIFO pointers and counts and reservation counts, whose top values are unreachable; none stores a complement, and the project's equivalence check proves the placed netlist equal to the RTL"
