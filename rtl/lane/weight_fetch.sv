// Weight fetch and channel select

module weight_fetch #(
  parameter int OC_WIDTH = 8
) (
  input  logic                       clk,
  input  logic                       clk_mac,
  input  logic                       reset,
  input  logic                       scan_en,

  input  logic                       issue,
  input  logic [1:0]                 layer,
  input  logic [1:0]                 group,
  input  logic [6:0]                 tap,
  input  logic                       bias_read,
  input  logic                       bias_half,

  input  logic                       weight_write,
  input  logic                       weight_bank,
  input  logic [7:0]                 weight_word,
  input  logic [63:0]                weight_data,

  output logic [1:0]                 bank_enable,
  output logic [1:0]                 bank_write,
  output logic [7:0]                 bank_address,
  output logic [63:0]                bank_write_data,
  input  logic [1:0][63:0]           bank_data,

  output logic [OC_WIDTH-1:0][7:0]   weight
);

  localparam logic [1:0] LAYER1 = 2'd0;
  localparam logic [1:0] LAYER2 = 2'd1;

  logic              read;
  logic              upper_bank;
  logic [7:0]        read_address;
  logic              clk_write;
  logic [15:0][7:0]  window;
  logic [OC_WIDTH-1:0][7:0] weight_next;

  // Read bank 1 only in passes that hold a layer 2 channel of 8 or more
  assign read       = issue || bias_read;
  assign upper_bank = layer == LAYER2 && int'(group) * OC_WIDTH + OC_WIDTH - 1 >= 8;

  always_comb begin
    if (bias_read) begin
      read_address = 8'd128 + {5'd0, layer, bias_half};
    end else if (layer == LAYER1) begin
      read_address = {1'b0, tap};
    end else if (layer == LAYER2) begin
      read_address = 8'd32 + {1'b0, tap};
    end else begin
      read_address = 8'd112 + {1'b0, tap};
    end
  end

  // Register the bank ports, configuration writes first
  // A weight write goes ahead of the reset, so that a word on the bus when a core reset starts is
  // written in every lane.
  always_ff @(posedge clk) begin
    if (weight_write) begin
      bank_enable  <= weight_bank ? 2'b10 : 2'b01;
      bank_write   <= weight_bank ? 2'b10 : 2'b01;
      bank_address <= weight_word;
    end else if (reset) begin
      bank_enable  <= '0;
      bank_write   <= '0;
      bank_address <= '0;
    end else begin
      bank_enable  <= {read && upper_bank, read};
      bank_write   <= '0;
      bank_address <= read_address;
    end
  end

  clock_gate u_write_gate (
    .clk       (clk),
    .enable    (weight_write),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (clk_write)
  );

  always_ff @(posedge clk_write) begin
    bank_write_data <= weight_data;
  end

  // Select the pass's channels from both banks
  assign window = {bank_data[1], bank_data[0]};

  always_comb begin
    for (int j = 0; j < OC_WIDTH; j++) begin
      weight_next[j] = 8'd0;
      for (int g = 0; g < 3; g++) begin
        if (int'(group) == g && g * OC_WIDTH + j < 16) begin
          if (g * OC_WIDTH + j < 8 || layer == LAYER2) begin
            weight_next[j] = window[(g * OC_WIDTH + j) % 16];
          end
        end
      end
    end
  end

  always_ff @(posedge clk_mac) begin
    weight <= weight_next;
  end

endmodule
