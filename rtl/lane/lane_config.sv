// Lane configuration port

module lane_config (
  input  logic        clk,
  input  logic        reset,

  input  logic        cfg_valid,
  input  logic [9:0]  cfg_addr,
  input  logic [63:0] cfg_data,

  output logic        weight_write,
  output logic        weight_bank,
  output logic [7:0]  weight_word,
  output logic [63:0] weight_data,
  output logic [4:0]  shift1,
  output logic [4:0]  shift2,
  output logic [4:0]  shift3
);

  localparam logic [9:0] SHIFT_ADDRESS = 10'd512;

  logic        valid_capture;
  logic [9:0]  address_capture;
  logic [63:0] data_capture;

  // Capture the bus at the pins
  // The valid bit has no reset: a word that left the source before a core reset reaches the
  // weight memory of every lane, and the reset, at least 16 cycles long, ends with the bus empty.
  // A SHIFT value that arrives during the reset is lost in the shift fields below, which it clears.
  always_ff @(posedge clk) begin
    valid_capture <= cfg_valid;
  end

  always_ff @(posedge clk) begin
    address_capture <= cfg_addr;
    data_capture    <= cfg_data;
  end

  // Decode weight words
  assign weight_write = valid_capture && !address_capture[9];
  assign weight_bank  = address_capture[8];
  assign weight_word  = address_capture[7:0];
  assign weight_data  = data_capture;

  // Keep the shift fields
  always_ff @(posedge clk) begin
    if (reset) begin
      shift1 <= '0;
      shift2 <= '0;
      shift3 <= '0;
    end else if (valid_capture && address_capture == SHIFT_ADDRESS) begin
      shift1 <= data_capture[4:0];
      shift2 <= data_capture[12:8];
      shift3 <= data_capture[20:16];
    end
  end

endmodule
