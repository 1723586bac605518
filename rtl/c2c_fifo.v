// Flop FIFO with gated entries

module c2c_fifo #(
  parameter WIDTH         = 8,
  parameter DEPTH         = 4,
  parameter POINTER_WIDTH = 2
) (
  input  wire                   clk,
  input  wire                   reset,
  input  wire                   test_mode,
  input  wire                   push,
  input  wire [WIDTH-1:0]       push_data,
  input  wire                   pop,
  output wire [WIDTH-1:0]       head_data,
  output wire [WIDTH-1:0]       next_data,
  output wire                   not_empty,
  output reg  [POINTER_WIDTH:0] count
);

  localparam [POINTER_WIDTH-1:0] LAST = DEPTH - 1;

  reg  [POINTER_WIDTH-1:0] write_pointer;
  reg  [POINTER_WIDTH-1:0] read_pointer;
  wire [POINTER_WIDTH-1:0] next_pointer;
  wire [WIDTH*DEPTH-1:0]   storage;

  // entries, each on its own gated clock
  genvar index;
  generate
    for (index = 0; index < DEPTH; index = index + 1) begin : g_entry
      wire             entry_clk;
      reg  [WIDTH-1:0] value;

      c2c_clock_gate u_gate (
        .clk       (clk),
        .enable    (push && (write_pointer == index)),
        .test_mode (test_mode),
        .gated_clk (entry_clk)
      );

      always @(posedge entry_clk) begin
        value <= push_data;
      end

      assign storage[index*WIDTH +: WIDTH] = value;
    end
  endgenerate

  // advance the pointers
  always @(posedge clk) begin
    if (reset) begin
      write_pointer <= {POINTER_WIDTH{1'b0}};
      read_pointer <= {POINTER_WIDTH{1'b0}};
      count <= {(POINTER_WIDTH+1){1'b0}};
    end
    else begin
      if (push) begin
        write_pointer <= (write_pointer == LAST) ? {POINTER_WIDTH{1'b0}} : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= next_pointer;
      end
      if (push && !pop) begin
        count <= count + 1'b1;
      end
      else if (pop && !push) begin
        count <= count - 1'b1;
      end
    end
  end

  assign next_pointer = (read_pointer == LAST) ? {POINTER_WIDTH{1'b0}} : read_pointer + 1'b1;
  assign head_data = storage[read_pointer*WIDTH +: WIDTH];
  assign next_data = storage[next_pointer*WIDTH +: WIDTH];
  assign not_empty = (count != {(POINTER_WIDTH+1){1'b0}});

endmodule
