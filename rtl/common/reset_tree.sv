// Registered reset tree

module reset_tree (
  input  logic       clk,
  input  logic       s_axi_aclk,
  input  logic       rst_n,
  input  logic       s_axi_aresetn,
  output logic       pin_rst_n,
  output logic [3:0] column_rst_n,
  output logic       ingress_rst_n,
  output logic       hub_rst_n,
  output logic       decision_rst_n,
  output logic       control_rst_n,
  output logic       axi_rst_n
);

  logic column0_rst_n;
  logic column1_rst_n;
  logic column2_rst_n;
  logic column3_rst_n;

  // Register the core reset at the pin
  always_ff @(posedge clk) begin
    pin_rst_n <= rst_n;
  end

  // Register each spine branch
  // Keep the branches in separate registers, because synthesis would otherwise merge the equal flops.
  (* keep *)
  always_ff @(posedge clk) begin
    column0_rst_n <= pin_rst_n;
    column1_rst_n <= pin_rst_n;
    column2_rst_n <= pin_rst_n;
    column3_rst_n <= pin_rst_n;
    ingress_rst_n <= pin_rst_n;
    hub_rst_n <= pin_rst_n;
    decision_rst_n <= pin_rst_n;
    control_rst_n <= pin_rst_n;
  end

  assign column_rst_n = {column3_rst_n, column2_rst_n, column1_rst_n, column0_rst_n};

  // Register the AXI reset at the pin
  always_ff @(posedge s_axi_aclk) begin
    axi_rst_n <= s_axi_aresetn;
  end

endmodule
