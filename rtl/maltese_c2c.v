// Maltese-C2C top

module maltese_c2c #(
  parameter TRACKER_ENTRIES = 160
) (
  // clocks, resets and test
  input  wire         clk_core,
  input  wire         clk_fabric,
  input  wire         rst_core_n,
  input  wire         rst_fabric_n,
  input  wire         test_mode,
  input  wire         scan_en,
  input  wire [15:0]  scan_in,
  output wire [15:0]  scan_out,

  // adapter transmit
  output wire [511:0] d2d_tx_data,
  output wire         d2d_tx_valid,
  input  wire         d2d_tx_ready,

  // adapter receive
  input  wire [511:0] d2d_rx_data,
  input  wire         d2d_rx_valid,
  output wire         d2d_rx_ready,

  // mesh inputs
  input  wire [127:0] mesh_rxreq_flit,
  input  wire         mesh_rxreq_flitv,
  input  wire [367:0] mesh_rxdat_flit,
  input  wire         mesh_rxdat_flitv,
  input  wire         mesh_txrsp_lcrdv,
  input  wire         mesh_txdat_lcrdv,
  input  wire         mesh_rxlinkactivereq,
  input  wire         mesh_txlinkactiveack,

  // mesh outputs
  output wire [71:0]  mesh_txrsp_flit,
  output wire         mesh_txrsp_flitv,
  output wire [367:0] mesh_txdat_flit,
  output wire         mesh_txdat_flitv,
  output wire         mesh_rxreq_lcrdv,
  output wire         mesh_rxdat_lcrdv,
  output wire         mesh_rxlinkactiveack,
  output wire         mesh_txlinkactivereq,

  // AHB-Lite
  input  wire         ahb_hsel,
  input  wire [11:0]  ahb_haddr,
  input  wire [1:0]   ahb_htrans,
  input  wire         ahb_hwrite,
  input  wire [2:0]   ahb_hsize,
  input  wire [2:0]   ahb_hburst,
  input  wire [3:0]   ahb_hprot,
  input  wire [31:0]  ahb_hwdata,
  input  wire         ahb_hready,
  output wire         ahb_hreadyout,
  output wire         ahb_hresp,
  output wire [31:0]  ahb_hrdata
);

  localparam ISSUE_DEPTH    = 4;
  localparam REISSUE_DEPTH  = 3;
  localparam LINK_DEPTH     = 3;
  localparam OWN_DEPTH      = 4;
  localparam RESPONSE_DEPTH = 4;
  localparam READ_DEPTH     = 5;

  // scan chains are stitched in layout
  assign scan_out = 16'd0;

  // ---------------------------------------------------------------- resets

  wire core_reset;
  wire core_reset_start;
  wire [4:0] core_port_reset;
  wire fabric_reset;

  // one gating copy per port group
  c2c_reset_sync #(
    .PORT_COPIES (5)
  ) u_core_reset_sync (
    .clk         (clk_core),
    .reset_n_in  (rst_core_n),
    .test_mode   (test_mode),
    .reset       (core_reset),
    .reset_start (core_reset_start),
    .port_reset  (core_port_reset)
  );

  c2c_reset_sync #(
    .PORT_COPIES (0)
  ) u_fabric_reset_sync (
    .clk         (clk_fabric),
    .reset_n_in  (rst_fabric_n),
    .test_mode   (test_mode),
    .reset       (fabric_reset),
    .reset_start (),
    .port_reset  ()
  );

  // ---------------------------------------------------------------- nets

  wire         enable;
  wire [10:0]  node_id;
  wire         link_up;
  wire         rx_link_run;
  wire         rx_link_active;
  wire         tx_link_run;
  wire         credits_home;

  wire         alloc_valid;
  wire         alloc_is_write;
  wire         alloc_is_dataless;
  wire         alloc_ordered;
  wire [1:0]   alloc_beat_mask;
  wire         alloc_ready;
  wire [7:0]   alloc_tag;
  wire [6:0]   alloc_line;

  wire         request_valid;
  wire [7:0]   request_tag;
  wire [6:0]   request_line;
  wire         request_needs_line;
  wire [112:0] request_link;
  wire [27:0]  request_requester;
  wire         own_push;
  wire         own_is_local;
  wire         own_pop;
  wire         issue_pop;
  wire         local_completion_event;

  wire         wbeat_valid;
  wire [7:0]   wbeat_tag;
  wire         wbeat_in_range;
  wire         wbeat_accept;
  wire [1:0]   wbeat_dataid;
  wire [31:0]  wbeat_be;
  wire [255:0] wbeat_data;
  wire [6:0]   wbeat_line;
  wire [3:0]   wdata_busy;
  wire         be_write_enable;
  wire [6:0]   be_write_line;
  wire         be_write_beat;
  wire [31:0]  be_write_data;

  wire         rsp_valid;
  wire [7:0]   rsp_tag;
  wire [4:0]   rsp_opcode;
  wire [1:0]   rsp_resperr;
  wire [2:0]   rsp_resp;
  wire [2:0]   rsp_fwdstate;
  wire [3:0]   rsp_pcrdtype;
  wire [3:0]   rsp_pcrdtype_copy;
  wire         fwd_rsp_valid;
  wire [4:0]   fwd_rsp_opcode;
  wire [6:0]   fwd_rsp_line;
  wire         forward_valid;
  wire [48:0]  forward_word;

  wire         rdat_valid;
  wire [7:0]   rdat_tag;
  wire [1:0]   rdat_dataid;
  wire         fwd_dat_valid;
  wire         data_valid;
  wire [7:0]   data_tag;
  wire [1:0]   data_dataid;
  wire [1:0]   data_resperr;
  wire [2:0]   data_resp;
  wire [255:0] data_payload;
  wire         remap_valid;
  wire [298:0] remap_word;
  wire [2:0]   response_queue_count;
  wire [3:0]   data_queue_count;

  wire         reissue_valid;
  wire [7:0]   reissue_tag;
  wire [3:0]   reissue_pcrdtype;
  wire         reissue_ready;
  wire         reissue_read_valid;
  wire [112:0] reissue_link;

  wire         ldat_valid;
  wire [6:0]   ldat_line;
  wire         ldat_beat;
  wire [7:0]   ldat_tag;
  wire [23:0]  ldat_macro_address;
  wire         ldat_ready;
  wire         link_read_enable;
  wire         link_read_valid;
  wire [7:0]   link_read_tag;
  wire         link_read_beat;
  wire         data_sent;
  wire [7:0]   data_sent_tag;
  wire         data_sent_beat;
  wire [255:0] link_read_data;
  wire [31:0]  link_read_be;

  wire [8:0]   tags_in_use;
  wire         retry_ack_event;
  wire         reissue_event;
  wire         rsp_error_event;
  wire         dat_error_event;
  wire         wbeat_error_event;
  wire         marker_error_event;
  wire         req_credit_error_event;
  wire         dat_credit_error_event;

  // ---------------------------------------------------------------- mesh port

  c2c_mesh_link u_mesh_link (
    .clk                  (clk_core),
    .reset                (core_reset),
    .reset_start          (core_reset_start),
    .port_reset           (core_port_reset[0]),
    .mesh_rxlinkactivereq (mesh_rxlinkactivereq),
    .mesh_txlinkactiveack (mesh_txlinkactiveack),
    .mesh_rxlinkactiveack (mesh_rxlinkactiveack),
    .mesh_txlinkactivereq (mesh_txlinkactivereq),
    .link_up              (link_up),
    .credits_home         (credits_home),
    .rx_link_run          (rx_link_run),
    .rx_link_active       (rx_link_active),
    .tx_link_run          (tx_link_run)
  );

  c2c_mesh_ingress #(
    .ISSUE_DEPTH (ISSUE_DEPTH),
    .OWN_DEPTH   (OWN_DEPTH)
  ) u_mesh_ingress (
    .clk                    (clk_core),
    .reset                  (core_reset),
    .port_reset             (core_port_reset[1]),
    .test_mode              (test_mode),
    .mesh_rxreq_flit        (mesh_rxreq_flit),
    .mesh_rxreq_flitv       (mesh_rxreq_flitv),
    .mesh_rxdat_flit        (mesh_rxdat_flit),
    .mesh_rxdat_flitv       (mesh_rxdat_flitv),
    .mesh_rxreq_lcrdv       (mesh_rxreq_lcrdv),
    .mesh_rxdat_lcrdv       (mesh_rxdat_lcrdv),
    .rx_link_run            (rx_link_run),
    .rx_link_active         (rx_link_active),
    .enable                 (enable),
    .credits_home           (credits_home),
    .alloc_valid            (alloc_valid),
    .alloc_is_write         (alloc_is_write),
    .alloc_is_dataless      (alloc_is_dataless),
    .alloc_ordered          (alloc_ordered),
    .alloc_beat_mask        (alloc_beat_mask),
    .alloc_ready            (alloc_ready),
    .alloc_tag              (alloc_tag),
    .alloc_line             (alloc_line),
    .request_valid          (request_valid),
    .request_tag            (request_tag),
    .request_line           (request_line),
    .request_needs_line     (request_needs_line),
    .request_link           (request_link),
    .request_requester      (request_requester),
    .own_push               (own_push),
    .own_is_local           (own_is_local),
    .own_pop                (own_pop),
    .issue_pop              (issue_pop),
    .wbeat_valid            (wbeat_valid),
    .wbeat_tag              (wbeat_tag),
    .wbeat_in_range         (wbeat_in_range),
    .wbeat_dataid           (wbeat_dataid),
    .wbeat_be               (wbeat_be),
    .wbeat_data             (wbeat_data),
    .local_completion_event (local_completion_event),
    .req_credit_error_event (req_credit_error_event),
    .dat_credit_error_event (dat_credit_error_event)
  );

  c2c_mesh_egress #(
    .RESPONSE_DEPTH (RESPONSE_DEPTH),
    .DATA_DEPTH     (READ_DEPTH),
    .OWN_DEPTH      (OWN_DEPTH)
  ) u_mesh_egress (
    .clk                  (clk_core),
    .reset                (core_reset),
    .port_reset           (core_port_reset[2]),
    .test_mode            (test_mode),
    .mesh_txrsp_flit      (mesh_txrsp_flit),
    .mesh_txrsp_flitv     (mesh_txrsp_flitv),
    .mesh_txdat_flit      (mesh_txdat_flit),
    .mesh_txdat_flitv     (mesh_txdat_flitv),
    .mesh_txrsp_lcrdv     (mesh_txrsp_lcrdv),
    .mesh_txdat_lcrdv     (mesh_txdat_lcrdv),
    .tx_link_run          (tx_link_run),
    .node_id              (node_id),
    .forward_valid        (forward_valid),
    .forward_word         (forward_word),
    .remap_valid          (remap_valid),
    .remap_word           (remap_word),
    .response_queue_count (response_queue_count),
    .data_queue_count     (data_queue_count),
    .own_push             (own_push),
    .own_is_local         (own_is_local),
    .own_tag              (request_tag),
    .own_requester        (request_requester),
    .own_pop              (own_pop)
  );

  // ---------------------------------------------------------------- tracker

  c2c_tracker #(
    .TRACKER_ENTRIES (TRACKER_ENTRIES)
  ) u_tracker (
    .clk               (clk_core),
    .reset             (core_reset),
    .alloc_valid       (alloc_valid),
    .alloc_is_write    (alloc_is_write),
    .alloc_is_dataless (alloc_is_dataless),
    .alloc_ordered     (alloc_ordered),
    .alloc_beat_mask   (alloc_beat_mask),
    .alloc_ready       (alloc_ready),
    .alloc_tag         (alloc_tag),
    .alloc_line        (alloc_line),
    .wbeat_valid       (wbeat_valid),
    .wbeat_tag         (wbeat_tag),
    .wbeat_in_range    (wbeat_in_range),
    .wbeat_dataid      (wbeat_dataid),
    .wbeat_accept      (wbeat_accept),
    .wbeat_line        (wbeat_line),
    .rsp_valid         (rsp_valid),
    .rsp_tag           (rsp_tag),
    .rsp_opcode        (rsp_opcode),
    .rsp_pcrdtype      (rsp_pcrdtype),
    .rsp_pcrdtype_copy (rsp_pcrdtype_copy),
    .fwd_rsp_valid     (fwd_rsp_valid),
    .fwd_rsp_opcode    (fwd_rsp_opcode),
    .fwd_rsp_line      (fwd_rsp_line),
    .rdat_valid        (rdat_valid),
    .rdat_tag          (rdat_tag),
    .rdat_dataid       (rdat_dataid),
    .fwd_dat_valid     (fwd_dat_valid),
    .reissue_valid     (reissue_valid),
    .reissue_tag       (reissue_tag),
    .reissue_pcrdtype  (reissue_pcrdtype),
    .reissue_ready     (reissue_ready),
    .wdata_busy        (wdata_busy),
    .ldat_valid        (ldat_valid),
    .ldat_line         (ldat_line),
    .ldat_beat         (ldat_beat),
    .ldat_tag          (ldat_tag),
    .ldat_macro_address (ldat_macro_address),
    .ldat_ready        (ldat_ready),
    .data_sent         (data_sent),
    .data_sent_tag     (data_sent_tag),
    .data_sent_beat    (data_sent_beat),
    .tags_in_use       (tags_in_use),
    .retry_ack_event   (retry_ack_event),
    .reissue_event     (reissue_event),
    .rsp_error_event   (rsp_error_event),
    .dat_error_event   (dat_error_event),
    .wbeat_error_event (wbeat_error_event)
  );

  // ---------------------------------------------------------------- stores

  c2c_request_store u_request_store (
    .clk           (clk_core),
    .reset         (core_reset),
    .write_enable  (request_valid),
    .write_tag     (request_tag),
    .write_link    (request_link),
    .read_enable   (reissue_valid & reissue_ready),
    .read_tag      (reissue_tag),
    .read_pcrdtype (reissue_pcrdtype),
    .read_valid    (reissue_read_valid),
    .read_link     (reissue_link)
  );

  c2c_write_data_store u_write_data_store (
    .clk             (clk_core),
    .reset           (core_reset),
    .test_mode       (test_mode),
    .wbeat_valid     (wbeat_accept),
    .wbeat_line      (wbeat_line),
    .wbeat_dataid    (wbeat_dataid),
    .wbeat_be        (wbeat_be),
    .wbeat_data      (wbeat_data),
    .wdata_busy      (wdata_busy),
    .be_write_enable (be_write_enable),
    .be_write_line   (be_write_line),
    .be_write_beat   (be_write_beat),
    .be_write_data   (be_write_data),
    .ldat_valid      (ldat_valid),
    .ldat_line       (ldat_line),
    .ldat_beat       (ldat_beat),
    .ldat_tag        (ldat_tag),
    .ldat_macro_address (ldat_macro_address),
    .ldat_ready      (ldat_ready),
    .read_enable     (link_read_enable),
    .read_valid      (link_read_valid),
    .read_tag        (link_read_tag),
    .read_beat       (link_read_beat),
    .read_data       (link_read_data)
  );

  c2c_byte_enable_store u_byte_enable_store (
    .clk          (clk_core),
    .write_enable (be_write_enable),
    .write_line   (be_write_line),
    .write_beat   (be_write_beat),
    .write_be     (be_write_data),
    .read_enable  (link_read_enable),
    .read_line    (ldat_line),
    .read_beat    (ldat_beat),
    .read_be      (link_read_be)
  );

  c2c_reverse_map u_reverse_map (
    .clk             (clk_core),
    .reset           (core_reset),
    .test_mode       (test_mode),
    .write_enable    (request_valid),
    .write_tag       (request_tag),
    .write_requester (request_requester),
    .read_enable     (rdat_valid),
    .read_tag        (rdat_tag),
    .data_valid      (data_valid),
    .data_tag        (data_tag),
    .data_dataid     (data_dataid),
    .data_resperr    (data_resperr),
    .data_resp       (data_resp),
    .data_payload    (data_payload),
    .remap_valid     (remap_valid),
    .remap_word      (remap_word)
  );

  c2c_response_table u_response_table (
    .clk             (clk_core),
    .reset           (core_reset),
    .test_mode       (test_mode),
    .write_enable    (request_valid & request_needs_line),
    .write_line      (request_line),
    .write_requester (request_requester),
    .rsp_valid       (rsp_valid),
    .forward_request (fwd_rsp_valid),
    .forward_line    (fwd_rsp_line),
    .forward_opcode  (fwd_rsp_opcode),
    .rsp_tag         (rsp_tag),
    .rsp_resperr     (rsp_resperr),
    .rsp_resp        (rsp_resp),
    .rsp_fwdstate    (rsp_fwdstate),
    .forward_valid   (forward_valid),
    .forward_word    (forward_word)
  );

  // ---------------------------------------------------------------- adapter

  c2c_packer #(
    .ISSUE_DEPTH   (ISSUE_DEPTH),
    .REISSUE_DEPTH (REISSUE_DEPTH),
    .DATA_DEPTH    (LINK_DEPTH)
  ) u_packer (
    .clk                (clk_core),
    .reset              (core_reset),
    .port_reset         (core_port_reset[3]),
    .test_mode          (test_mode),
    .d2d_tx_data        (d2d_tx_data),
    .d2d_tx_valid       (d2d_tx_valid),
    .d2d_tx_ready       (d2d_tx_ready),
    .request_valid      (request_valid),
    .request_link       (request_link),
    .issue_pop          (issue_pop),
    .reissue_valid      (reissue_valid),
    .reissue_ready      (reissue_ready),
    .reissue_read_valid (reissue_read_valid),
    .reissue_link       (reissue_link),
    .ldat_valid         (ldat_valid),
    .ldat_ready         (ldat_ready),
    .data_read_valid    (link_read_valid),
    .data_read_payload  (link_read_data),
    .data_read_be       (link_read_be),
    .data_read_tag      (link_read_tag),
    .data_read_beat     (link_read_beat),
    .data_sent          (data_sent),
    .data_sent_tag      (data_sent_tag),
    .data_sent_beat     (data_sent_beat)
  );

  c2c_unpacker #(
    .RESPONSE_DEPTH (RESPONSE_DEPTH),
    .DATA_DEPTH     (READ_DEPTH)
  ) u_unpacker (
    .clk                  (clk_core),
    .reset                (core_reset),
    .port_reset           (core_port_reset[4]),
    .test_mode            (test_mode),
    .d2d_rx_data          (d2d_rx_data),
    .d2d_rx_valid         (d2d_rx_valid),
    .d2d_rx_ready         (d2d_rx_ready),
    .link_up              (link_up),
    .marker_error_event   (marker_error_event),
    .rsp_valid            (rsp_valid),
    .rsp_tag              (rsp_tag),
    .rsp_opcode           (rsp_opcode),
    .rsp_resperr          (rsp_resperr),
    .rsp_resp             (rsp_resp),
    .rsp_fwdstate         (rsp_fwdstate),
    .rsp_pcrdtype         (rsp_pcrdtype),
    .rsp_pcrdtype_copy    (rsp_pcrdtype_copy),
    .rdat_valid           (rdat_valid),
    .rdat_tag             (rdat_tag),
    .rdat_dataid          (rdat_dataid),
    .fwd_dat_valid        (fwd_dat_valid),
    .data_valid           (data_valid),
    .data_tag             (data_tag),
    .data_dataid          (data_dataid),
    .data_resperr         (data_resperr),
    .data_resp            (data_resp),
    .data_payload         (data_payload),
    .response_stage_valid (forward_valid),
    .remap_stage_valid    (remap_valid),
    .response_queue_count (response_queue_count),
    .data_queue_count     (data_queue_count)
  );

  // ---------------------------------------------------------------- registers

  c2c_register_block u_register_block (
    .clk_fabric             (clk_fabric),
    .fabric_reset           (fabric_reset),
    .ahb_hsel               (ahb_hsel),
    .ahb_haddr              (ahb_haddr),
    .ahb_htrans             (ahb_htrans),
    .ahb_hwrite             (ahb_hwrite),
    .ahb_hwdata             (ahb_hwdata),
    .ahb_hready             (ahb_hready),
    .ahb_hreadyout          (ahb_hreadyout),
    .ahb_hresp              (ahb_hresp),
    .ahb_hrdata             (ahb_hrdata),
    .clk_core               (clk_core),
    .core_reset             (core_reset),
    .rst_core_n             (rst_core_n),
    .enable                 (enable),
    .node_id                (node_id),
    .link_up                (link_up),
    .rx_link_run            (rx_link_run),
    .tx_link_run            (tx_link_run),
    .tags_in_use            (tags_in_use),
    .retry_ack_event        (retry_ack_event),
    .reissue_event          (reissue_event),
    .protocol_error_events  ({req_credit_error_event, dat_credit_error_event | wbeat_error_event, dat_error_event, rsp_error_event | marker_error_event}),
    .local_completion_event (local_completion_event)
  );

endmodule
