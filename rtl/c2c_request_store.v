// Request store

module c2c_request_store (
  input  wire         clk,
  input  wire         reset,

  // first issue
  input  wire         write_enable,
  input  wire [7:0]   write_tag,
  input  wire [112:0] write_link,

  // reissue
  input  wire         read_enable,
  input  wire [7:0]   read_tag,
  input  wire [3:0]   read_pcrdtype,
  output reg          read_valid,
  output wire [112:0] read_link
);

  reg          bank_selected;
  reg  [3:0]   pcrdtype;
  wire [127:0] bank0_word;
  wire [127:0] bank1_word;
  wire [127:0] stored;
  wire         write_bank0;
  wire         write_bank1;
  wire         read_bank0;
  wire         read_bank1;

  // bank by tag[0], halves side by side
  assign write_bank0 = write_enable & ~write_tag[0];
  assign write_bank1 = write_enable & write_tag[0];
  assign read_bank0 = read_enable & ~read_tag[0];
  assign read_bank1 = read_enable & read_tag[0];

  c2c_regfile_128x64 u_bank0_low (
    .clk           (clk),
    .write_enable  (write_bank0),
    .write_address (write_tag[7:1]),
    .write_data    (write_link[63:0]),
    .write_mask    ({64{1'b1}}),
    .read_enable   (read_bank0),
    .read_address  (read_tag[7:1]),
    .read_data     (bank0_word[63:0])
  );

  c2c_regfile_128x64 u_bank0_high (
    .clk           (clk),
    .write_enable  (write_bank0),
    .write_address (write_tag[7:1]),
    .write_data    ({15'd0, write_link[112:64]}),
    .write_mask    ({64{1'b1}}),
    .read_enable   (read_bank0),
    .read_address  (read_tag[7:1]),
    .read_data     (bank0_word[127:64])
  );

  c2c_regfile_128x64 u_bank1_low (
    .clk           (clk),
    .write_enable  (write_bank1),
    .write_address (write_tag[7:1]),
    .write_data    (write_link[63:0]),
    .write_mask    ({64{1'b1}}),
    .read_enable   (read_bank1),
    .read_address  (read_tag[7:1]),
    .read_data     (bank1_word[63:0])
  );

  c2c_regfile_128x64 u_bank1_high (
    .clk           (clk),
    .write_enable  (write_bank1),
    .write_address (write_tag[7:1]),
    .write_data    ({15'd0, write_link[112:64]}),
    .write_mask    ({64{1'b1}}),
    .read_enable   (read_bank1),
    .read_address  (read_tag[7:1]),
    .read_data     (bank1_word[127:64])
  );

  always @(posedge clk) begin
    if (reset) begin
      read_valid <= 1'b0;
    end
    else begin
      read_valid <= read_enable;
    end
  end

  always @(posedge clk) begin
    if (read_enable) begin
      bank_selected <= read_tag[0];
      pcrdtype <= read_pcrdtype;
    end
  end

  // clear AllowRetry and insert the granted credit type
  assign stored = bank_selected ? bank1_word : bank0_word;
  assign read_link = {stored[112:89], pcrdtype, stored[84:83], 1'b0, stored[81:0]};

endmodule
