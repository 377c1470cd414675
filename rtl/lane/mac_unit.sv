// Multiply-accumulate unit

module mac_unit (
  input  logic               clk_mac,
  input  logic               clk_drain,
  input  logic [7:0]         pixel,
  input  logic signed [7:0]  weight,
  input  logic               first,
  output logic signed [23:0] drain
);

  logic signed [15:0] product;
  logic signed [23:0] accumulator;
  logic signed [23:0] sum;

  // Register the product ahead of the accumulate loop
  always_ff @(posedge clk_mac) begin
    product <= 16'(signed'({1'b0, pixel}) * weight);
  end

  // Restart on a tile's first product so the next tile needs no bubble
  assign sum = (first ? 24'sd0 : accumulator) + 24'(product);

  always_ff @(posedge clk_mac) begin
    accumulator <= sum;
  end

  always_ff @(posedge clk_drain) begin
    drain <= sum;
  end

endmodule
