// Four-state reset testbench

`timescale 1ns/1ps

module fourstate_tb;

  // Clocks and resets
  logic clk = 1'b0;
  logic s_axi_aclk = 1'b0;
  logic rst_n = 1'b0;
  logic s_axi_aresetn = 1'b0;
  int cycle = 0;

  // Idle inputs
  logic row_valid = 1'b0;
  logic [127:0] row_data = '0;
  logic row_sof = 1'b0;
  logic row_last = 1'b0;
  logic [15:0] row_event = '0;
  logic [31:0] row_time = '0;
  logic gate_ready = 1'b1;
  logic [15:0] s_axi_awaddr = '0;
  logic [2:0] s_axi_awprot = '0;
  logic s_axi_awvalid = 1'b0;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_wvalid = 1'b0;
  logic s_axi_bready = 1'b1;
  logic [15:0] s_axi_araddr = '0;
  logic [2:0] s_axi_arprot = '0;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_rready = 1'b1;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;

  // Outputs
  logic row_ready;
  logic gate_valid;
  logic [15:0] gate_event;
  logic [31:0] gate_time;
  logic [2:0] gate_bin;
  logic gate_sort;
  logic [1:0] gate_reason;
  logic s_axi_awready;
  logic s_axi_wready;
  logic [1:0] s_axi_bresp;
  logic s_axi_bvalid;
  logic s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic s_axi_rvalid;
  logic [15:0] scan_out;

  isc_top dut (
    .clk           (clk),
    .s_axi_aclk    (s_axi_aclk),
    .rst_n         (rst_n),
    .row_valid     (row_valid),
    .row_ready     (row_ready),
    .row_data      (row_data),
    .row_sof       (row_sof),
    .row_last      (row_last),
    .row_event     (row_event),
    .row_time      (row_time),
    .gate_valid    (gate_valid),
    .gate_ready    (gate_ready),
    .gate_event    (gate_event),
    .gate_time     (gate_time),
    .gate_bin      (gate_bin),
    .gate_sort     (gate_sort),
    .gate_reason   (gate_reason),
    .s_axi_aresetn (s_axi_aresetn),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awprot  (s_axi_awprot),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arprot  (s_axi_arprot),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Run settings
  real period_ns = 0.833334;
  int core_reset_cycles = 16;
  int axi_reset_cycles = 4;
  int check_cycles = 400;

  // Clock source: aclk rises with every other rising edge of clk
  initial begin : clock_source
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      cycle = cycle + 1;
      clk = 1'b1;
      s_axi_aclk = ~s_axi_aclk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // Control outputs, packed for the check
  localparam int CONTROL_BITS = 33;

  logic [CONTROL_BITS-1:0] control;

  assign control = {row_ready, gate_valid, gate_sort, gate_reason, gate_bin, s_axi_awready, s_axi_wready,
                    s_axi_bvalid, s_axi_bresp, s_axi_arready, s_axi_rvalid, s_axi_rresp, scan_out};

  function automatic string unknown_names();
    string names;
    names = "";
    if ($isunknown(row_ready)) names = {names, " row_ready"};
    if ($isunknown(gate_valid)) names = {names, " gate_valid"};
    if ($isunknown(gate_sort)) names = {names, " gate_sort"};
    if ($isunknown(gate_reason)) names = {names, " gate_reason"};
    if ($isunknown(gate_bin)) names = {names, " gate_bin"};
    if ($isunknown(s_axi_awready)) names = {names, " s_axi_awready"};
    if ($isunknown(s_axi_wready)) names = {names, " s_axi_wready"};
    if ($isunknown(s_axi_bvalid)) names = {names, " s_axi_bvalid"};
    if ($isunknown(s_axi_bresp)) names = {names, " s_axi_bresp"};
    if ($isunknown(s_axi_arready)) names = {names, " s_axi_arready"};
    if ($isunknown(s_axi_rvalid)) names = {names, " s_axi_rvalid"};
    if ($isunknown(s_axi_rresp)) names = {names, " s_axi_rresp"};
    if ($isunknown(scan_out)) names = {names, " scan_out"};
    return names;
  endfunction

  initial begin : sequencer
    int release_cycle;
    int bad_cycles;
    int first_bad;
    string names;
    void'($value$plusargs("core_reset_cycles=%d", core_reset_cycles));
    void'($value$plusargs("axi_reset_cycles=%d", axi_reset_cycles));
    void'($value$plusargs("check_cycles=%d", check_cycles));
    $display("fourstate: rst_n low for %0d clk cycles, s_axi_aresetn low for %0d aclk cycles, clk period %0.6f ns",
             core_reset_cycles, axi_reset_cycles, period_ns);

    // Hold each reset for its number of rising edges, then release it on a falling edge of clk
    fork
      begin
        if (core_reset_cycles > 0) begin
          repeat (core_reset_cycles) @(posedge clk);
          @(negedge clk);
        end
        rst_n = 1'b1;
        $display("fourstate: [%0d] rst_n released", cycle);
      end
      begin
        if (axi_reset_cycles > 0) begin
          repeat (axi_reset_cycles) @(posedge s_axi_aclk);
          @(negedge clk);
        end
        s_axi_aresetn = 1'b1;
        $display("fourstate: [%0d] s_axi_aresetn released", cycle);
      end
    join
    release_cycle = cycle;
    names = " none";
    if ($isunknown(control)) begin
      names = unknown_names();
    end
    $display("fourstate: [%0d] unknown control outputs at release:%s", cycle, names);

    // Sample the outputs in the middle of every clk cycle
    bad_cycles = 0;
    first_bad = -1;
    for (int k = 1; k <= check_cycles; k++) begin
      @(negedge clk);
      if ($isunknown(control)) begin
        if (bad_cycles < 5) begin
          $display("fourstate: [%0d] unknown:%s", cycle, unknown_names());
        end
        if (first_bad < 0) begin
          first_bad = cycle;
          names = unknown_names();
        end
        bad_cycles = bad_cycles + 1;
      end
      if (k % 100 == 0) begin
        $display("fourstate: [%0d] %0d cycles after release checked, %0d with an unknown output", cycle, k,
                 bad_cycles);
      end
    end

    $display("fourstate: [%0d] row_ready %b gate_valid %b gate_bin %b gate_sort %b gate_reason %b", cycle, row_ready,
             gate_valid, gate_bin, gate_sort, gate_reason);
    $display("fourstate: [%0d] awready %b wready %b bvalid %b bresp %b arready %b rvalid %b rresp %b scan_out %h",
             cycle, s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp, s_axi_arready, s_axi_rvalid,
             s_axi_rresp, scan_out);
    if (bad_cycles == 0) begin
      $display("FOURSTATE PASS: no control output unknown in %0d clk cycles after cycle %0d", check_cycles,
               release_cycle);
    end else begin
      $display("FOURSTATE FAIL: %0d of %0d cycles with an unknown control output, first at cycle %0d:%s", bad_cycles,
               check_cycles, first_bad, names);
    end
    $finish;
  end

endmodule
