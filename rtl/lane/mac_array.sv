// MAC array, four pixels by OC_WIDTH channels

module mac_array #(
  parameter int OC_WIDTH = 8
) (
  input  logic                                 clk,
  input  logic                                 clk_mac,
  input  logic                                 reset,
  input  logic                                 scan_en,

  input  logic [3:0][7:0]                      pixel,
  input  logic                                 pixel_first,
  input  logic                                 pixel_last,
  input  logic [OC_WIDTH-1:0][7:0]             weight,

  output logic [3:0][OC_WIDTH-1:0][23:0]       drain,
  output logic                                 tile_done
);

  logic product_first;
  logic product_last;
  logic clk_drain;

  // Follow the tap flags into the product stage
  always_ff @(posedge clk_mac) begin
    if (reset) begin
      product_first <= 1'b0;
      product_last  <= 1'b0;
      tile_done     <= 1'b0;
    end else begin
      product_first <= pixel_first;
      product_last  <= pixel_last;
      tile_done     <= product_last;
    end
  end

  // Clock the drain registers only at a tile's end
  clock_gate u_drain_gate (
    .clk       (clk),
    .enable    (product_last),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (clk_drain)
  );

  for (genvar p = 0; p < 4; p++) begin : g_pixel
    for (genvar j = 0; j < OC_WIDTH; j++) begin : g_channel
      mac_unit u_mac (
        .clk_mac   (clk_mac),
        .clk_drain (clk_drain),
        .pixel     (pixel[p]),
        .weight    (signed'(weight[j])),
        .first     (product_first),
        .drain     (drain[p][j])
      );
    end
  end

endmodule
