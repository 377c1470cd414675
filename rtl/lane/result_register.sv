// Lane result register

module result_register (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,

  input  logic             res_ready,
  output logic             res_valid,
  output logic [127:0]     res_score,
  output logic [15:0]      res_event,

  input  logic             done,
  input  logic             cell_start,
  input  logic [15:0]      cell_event,
  input  logic [7:0]       score_load,
  input  logic [7:0][15:0] score_value,
  output logic             taken
);

  logic ready_capture;
  logic valid_before;
  logic clk_result;

  // Capture the ready pin
  always_ff @(posedge clk) begin
    if (reset) begin
      ready_capture <= 1'b0;
      valid_before  <= 1'b0;
    end else begin
      ready_capture <= res_ready;
      valid_before  <= res_valid;
    end
  end

  // A transfer is a cycle in which both pins were high. The valid flop only
  // learns of it a cycle later, so it stays high one cycle past the transfer.
  assign taken = ready_capture && valid_before;

  always_ff @(posedge clk) begin
    if (reset) begin
      res_valid <= 1'b0;
    end else if (done) begin
      res_valid <= 1'b1;
    end else if (taken) begin
      res_valid <= 1'b0;
    end
  end

  // Fill scores and event ID while the valid flag is low
  clock_gate u_result_gate (
    .clk       (clk),
    .enable    (cell_start || score_load != 8'd0),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (clk_result)
  );

  always_ff @(posedge clk_result) begin
    if (reset) begin
      res_score <= '0;
      res_event <= '0;
    end else begin
      for (int n = 0; n < 8; n++) begin
        if (score_load[n]) begin
          res_score[16*n +: 16] <= score_value[n];
        end
      end
      if (cell_start) begin
        res_event <= cell_event;
      end
    end
  end

endmodule
