// Mesh ingress

module c2c_mesh_ingress #(
  parameter ISSUE_DEPTH = 4,
  parameter OWN_DEPTH   = 4
) (
  input  wire         clk,
  input  wire         reset,
  input  wire         port_reset,
  input  wire         test_mode,

  // mesh pins
  input  wire [127:0] mesh_rxreq_flit,
  input  wire         mesh_rxreq_flitv,
  input  wire [367:0] mesh_rxdat_flit,
  input  wire         mesh_rxdat_flitv,
  output wire         mesh_rxreq_lcrdv,
  output wire         mesh_rxdat_lcrdv,

  // link state and configuration
  input  wire         rx_link_run,
  input  wire         rx_link_active,
  input  wire         enable,
  output reg          credits_home,

  // tag allocation
  output wire         alloc_valid,
  output wire         alloc_is_write,
  output wire         alloc_is_dataless,
  output wire         alloc_ordered,
  output wire [1:0]   alloc_beat_mask,
  input  wire         alloc_ready,
  input  wire [7:0]   alloc_tag,
  input  wire [6:0]   alloc_line,

  // allocated request
  output reg          request_valid,
  output reg  [7:0]   request_tag,
  output reg  [6:0]   request_line,
  output reg          request_needs_line,
  output wire [112:0] request_link,
  output wire [27:0]  request_requester,

  // own responses
  output reg          own_push,
  output reg          own_is_local,
  input  wire         own_pop,

  // first issue space
  input  wire         issue_pop,

  // write beats
  output wire         wbeat_valid,
  output wire [7:0]   wbeat_tag,
  output wire         wbeat_in_range,
  output wire [1:0]   wbeat_dataid,
  output wire [31:0]  wbeat_be,
  output wire [255:0] wbeat_data,

  output reg          local_completion_event,
  output reg          req_credit_error_event,
  output reg          dat_credit_error_event
);

  localparam QUEUE_WIDTH = 134;

  // ---------------------------------------------------------------- pins

  reg          req_pin_valid;
  reg  [127:0] req_pin_flit;
  reg          dat_pin_valid;
  reg  [305:0] dat_pin_flit;
  reg          pin_link_active;
  reg          req_credit;
  reg          dat_credit;
  wire         req_pin_clk;
  wire         dat_pin_clk;

  c2c_clock_gate u_req_pin_gate (
    .clk       (clk),
    .enable    (mesh_rxreq_flitv),
    .test_mode (test_mode),
    .gated_clk (req_pin_clk)
  );

  c2c_clock_gate u_dat_pin_gate (
    .clk       (clk),
    .enable    (mesh_rxdat_flitv),
    .test_mode (test_mode),
    .gated_clk (dat_pin_clk)
  );

  always @(posedge req_pin_clk) begin
    req_pin_flit <= mesh_rxreq_flit;
  end

  // keep TxnID, DataID, BE, data and the opcode's credit-return code
  always @(posedge dat_pin_clk) begin
    dat_pin_flit <= {mesh_rxdat_flit[367:80], mesh_rxdat_flit[73:72], mesh_rxdat_flit[52:49], mesh_rxdat_flit[37:26]};
  end

  // Keep the link state that the mesh saw with the flit, which decides
  // whether a flit without a credit is an error or is ignored in STOP.
  always @(posedge clk) begin
    if (reset) begin
      req_pin_valid <= 1'b0;
      dat_pin_valid <= 1'b0;
      pin_link_active <= 1'b0;
    end
    else begin
      req_pin_valid <= mesh_rxreq_flitv;
      dat_pin_valid <= mesh_rxdat_flitv;
      pin_link_active <= rx_link_active;
    end
  end

  assign mesh_rxreq_lcrdv = req_credit & ~port_reset;
  assign mesh_rxdat_lcrdv = dat_credit & ~port_reset;

  // ---------------------------------------------------------------- decode

  reg  [3:0] req_mesh_credits;
  reg  [3:0] dat_mesh_credits;

  wire [6:0] pin_opcode;
  wire [2:0] pin_size;
  wire       pin_is_read;
  wire       pin_is_dataless;
  wire       pin_is_write;
  wire       pin_supported;
  wire       pin_ordered;
  wire [1:0] pin_beat_mask;
  wire       req_credit_return;
  wire       req_credited;
  wire       dat_credited;
  wire       req_taken;
  wire       dat_taken;
  wire       req_push;

  assign pin_opcode = req_pin_flit[44:38];
  assign pin_size = req_pin_flit[47:45];

  assign pin_is_read = (pin_opcode == 7'h03) | (pin_opcode == 7'h04);
  assign pin_is_dataless = (pin_opcode == 7'h08) | (pin_opcode == 7'h09) | (pin_opcode == 7'h0A);
  assign pin_is_write = (pin_opcode == 7'h18) | (pin_opcode == 7'h19) | (pin_opcode == 7'h1C) | (pin_opcode == 7'h1D);
  assign pin_supported = (pin_is_read | pin_is_dataless | pin_is_write) & ~req_pin_flit[109] & ~req_pin_flit[110] & (pin_size != 3'd7);
  assign pin_ordered = (req_pin_flit[99:98] != 2'b00);
  assign pin_beat_mask = (pin_size == 3'd6) ? 2'b11 : (req_pin_flit[53] ? 2'b10 : 2'b01);

  // Drop a flit that arrives while the mesh holds no credit of its kind.
  assign req_credited = (req_mesh_credits != 4'd0);
  assign dat_credited = (dat_mesh_credits != 4'd0);
  assign req_taken = req_pin_valid & req_credited;
  assign dat_taken = dat_pin_valid & dat_credited;

  // Credit returns (opcode zero) free their credit and never enter the queue.
  assign req_credit_return = (pin_opcode == 7'h00);
  assign req_push = req_taken & ~req_credit_return;

  // ---------------------------------------------------------------- queue

  wire [QUEUE_WIDTH-1:0] head;
  wire [QUEUE_WIDTH-1:0] second;
  wire [5:0]             push_class;
  reg  [5:0]             head_class;
  wire                   head_valid;
  wire [3:0]             queue_count;
  wire                   head_supported;
  wire                   head_is_write;
  wire                   head_ordered;
  wire                   head_needs_line;
  wire                   local_fire;
  wire                   alloc_fire;
  wire                   queue_pop;

  c2c_fifo #(
    .WIDTH         (QUEUE_WIDTH),
    .DEPTH         (8),
    .POINTER_WIDTH (3)
  ) u_request_queue (
    .clk       (clk),
    .reset     (reset),
    .test_mode (test_mode),
    .push      (req_push),
    .push_data ({push_class, req_pin_flit}),
    .pop       (queue_pop),
    .head_data (head),
    .next_data (second),
    .not_empty (head_valid),
    .count     (queue_count)
  );

  assign push_class = {pin_supported, pin_is_write, pin_is_dataless, pin_ordered, pin_beat_mask};

  // Keep the head's class in flops, so that the tag allocator sees it
  // straight from a register rather than through the queue's read mux.
  always @(posedge clk) begin
    if (reset) begin
      head_class <= 6'd0;
    end
    else if (req_push && ((queue_count == 4'd0) || ((queue_count == 4'd1) && queue_pop))) begin
      head_class <= push_class;
    end
    else if (queue_pop) begin
      // Without a push, a pop of the last entry loads a class that no use
      // reads, since head_valid is then low.
      head_class <= second[133:128];
    end
  end

  assign head_supported = head_class[5];
  assign head_is_write = head_class[4];
  assign head_ordered = head_class[2];
  assign head_needs_line = head_class[4] | head_class[3] | head_class[2];

  // ---------------------------------------------------------------- allocate

  reg  [2:0] issue_reserved;
  reg  [2:0] own_reserved;
  reg        issue_space;
  reg        own_space;
  wire [2:0] issue_reserved_next;
  wire [2:0] own_reserved_next;
  wire       own_fire;

  assign alloc_valid = head_valid & head_supported & issue_space & own_space;
  assign alloc_is_write = head_is_write;
  assign alloc_is_dataless = head_class[3];
  assign alloc_ordered = head_ordered;
  assign alloc_beat_mask = head_class[1:0];

  assign alloc_fire = alloc_valid & alloc_ready;
  assign local_fire = head_valid & ~head_supported & own_space;
  assign queue_pop = alloc_fire | local_fire;
  assign own_fire = local_fire | (alloc_fire & head_is_write & ~head_ordered);

  // Reserve room downstream at the pop, so that the first-issue and own
  // response queues never overflow while items are still in flight.
  assign issue_reserved_next = issue_reserved + {2'd0, alloc_fire} - {2'd0, issue_pop};
  assign own_reserved_next = own_reserved + {2'd0, own_fire} - {2'd0, own_pop};

  always @(posedge clk) begin
    if (reset) begin
      issue_reserved <= 3'd0;
      own_reserved <= 3'd0;
      issue_space <= 1'b0;
      own_space <= 1'b0;
    end
    else begin
      issue_reserved <= issue_reserved_next;
      own_reserved <= own_reserved_next;
      issue_space <= (issue_reserved_next < ISSUE_DEPTH);
      own_space <= (own_reserved_next < OWN_DEPTH);
    end
  end

  // register the allocated request
  reg  [127:0] request_flit;
  wire         request_clk;

  c2c_clock_gate u_request_gate (
    .clk       (clk),
    .enable    (queue_pop),
    .test_mode (test_mode),
    .gated_clk (request_clk)
  );

  always @(posedge request_clk) begin
    request_flit <= head[127:0];
    request_tag <= alloc_tag;
    request_line <= alloc_line;
    request_needs_line <= head_needs_line;
  end

  always @(posedge clk) begin
    if (reset) begin
      request_valid <= 1'b0;
      own_push <= 1'b0;
      own_is_local <= 1'b0;
      local_completion_event <= 1'b0;
    end
    else begin
      request_valid <= alloc_fire;
      own_push <= own_fire;
      own_is_local <= local_fire;
      local_completion_event <= local_fire;
    end
  end

  // form the link request for a first issue
  assign request_link = {
    request_flit[127:120],
    request_flit[119],
    request_flit[118:111],
    1'b0,
    1'b0,
    request_flit[108],
    request_flit[107:104],
    4'd0,
    request_flit[99:98],
    1'b1,
    request_flit[96],
    request_flit[95:48],
    request_flit[47:45],
    request_flit[44:38],
    request_tag,
    request_flit[14:4],
    request_flit[3:0]
  };

  // requester word: TraceTag, QoS, TxnID, SrcID
  assign request_requester = {request_flit[119], request_flit[3:0], request_flit[37:26], request_flit[25:15]};

  // ---------------------------------------------------------------- write beats

  assign wbeat_tag = dat_pin_flit[7:0];
  assign wbeat_in_range = (dat_pin_flit[11:8] == 4'h0);
  assign wbeat_dataid = dat_pin_flit[17:16];
  assign wbeat_be = dat_pin_flit[49:18];
  assign wbeat_data = dat_pin_flit[305:50];
  assign wbeat_valid = dat_taken & (dat_pin_flit[15:12] != 4'h0);

  // ---------------------------------------------------------------- credits

  wire [4:0] req_total;
  wire       req_credit_next;
  wire       dat_credit_next;

  // The request count covers credits at the mesh, the pin register and the
  // queue. Write beats never wait, so only the mesh's own credits count.
  // ENABLE withholds request credits only: a write accepted on a credit that
  // the mesh already held still gets the data credits for all its beats.
  assign req_total = {1'b0, req_mesh_credits} + {1'b0, queue_count};
  assign req_credit_next = rx_link_run & enable & (req_total < 5'd8);
  assign dat_credit_next = rx_link_run & (dat_mesh_credits < 4'd8);

  always @(posedge clk) begin
    if (reset) begin
      req_credit <= 1'b0;
      dat_credit <= 1'b0;
      req_mesh_credits <= 4'd0;
      dat_mesh_credits <= 4'd0;
      credits_home <= 1'b1;
    end
    else begin
      req_credit <= req_credit_next;
      dat_credit <= dat_credit_next;
      req_mesh_credits <= req_mesh_credits + {3'd0, req_credit_next} - {3'd0, req_taken};
      dat_mesh_credits <= dat_mesh_credits + {3'd0, dat_credit_next} - {3'd0, dat_taken};
      // Home only if no credit of either kind is handed out in the same cycle
      credits_home <= (req_mesh_credits == 4'd0) & (dat_mesh_credits == 4'd0)
                      & ~req_credit_next & ~dat_credit_next;
    end
  end

  // count flits without a credit outside STOP
  always @(posedge clk) begin
    if (reset) begin
      req_credit_error_event <= 1'b0;
      dat_credit_error_event <= 1'b0;
    end
    else begin
      req_credit_error_event <= req_pin_valid & ~req_credited & pin_link_active;
      dat_credit_error_event <= dat_pin_valid & ~dat_credited & pin_link_active;
    end
  end

endmodule
