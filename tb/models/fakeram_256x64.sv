// Simulation model of fakeram_256x64

module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] memory [0:255];

  // Start from random contents, since a real macro powers up unknown
  initial begin
    for (int i = 0; i < 256; i++) begin
      memory[i] = {$urandom, $urandom};
    end
  end

  // Read first, then replace the whole word on a write. A disabled cycle
  // returns random data so that a design using data it never asked for fails.
  always @(posedge clk) begin
    if (ce_in === 1'bx || (ce_in === 1'b1 && (^addr_in === 1'bx || we_in === 1'bx))) begin
      for (int i = 0; i < 256; i++) begin
        memory[i] <= 'x;
      end
      rd_out <= 'x;
      $display("%t %m: unknown control, memory corrupted", $time);
    end else if (ce_in) begin
      rd_out <= memory[addr_in];
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
    end else begin
      rd_out <= {$urandom, $urandom};
    end
  end

endmodule
