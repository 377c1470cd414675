// Sort decision and gate queue

module decision (
  input  logic             clk,
  input  logic             rst_n,

  // Selected result
  input  logic             sel_valid,
  input  logic [127:0]     sel_score,
  input  logic [15:0]      sel_event,
  input  logic [31:0]      sel_time,
  input  logic             sel_malformed,
  input  logic             sel_coincident,

  input  logic [7:0][15:0] thresh,
  input  logic [7:0]       class_enable,

  output logic [3:0]       pending,
  output logic             queue_empty,

  // Gate port
  output logic             gate_valid,
  input  logic             gate_ready,
  output logic [15:0]      gate_event,
  output logic [31:0]      gate_time,
  output logic [2:0]       gate_bin,
  output logic             gate_sort,
  output logic [1:0]       gate_reason
);

  localparam int Classes = 8;
  localparam int StoreDepth = 7;
  localparam logic [1:0] ReasonSorted = 2'd0;
  localparam logic [1:0] ReasonBelow = 2'd1;
  localparam logic [1:0] ReasonCoincident = 2'd2;
  localparam logic [1:0] ReasonMalformed = 2'd3;

  // Compare thresholds, reduce to two
  logic [7:0][15:0] score;
  logic [7:0]       below;
  logic [3:0][15:0] pair_score;
  logic [3:0][2:0]  pair_class;
  logic [1:0][15:0] quad_score;
  logic [1:0][2:0]  quad_class;

  assign score = sel_score;

  // Take the upper class of a pair only when its score is strictly higher, to keep the lower index on a tie.
  always_comb begin
    for (int c = 0; c < Classes; c++) begin
      below[c] = $signed(score[c]) < $signed(thresh[c]) || !class_enable[c];
    end
    for (int p = 0; p < 4; p++) begin
      if ($signed(score[2 * p + 1]) > $signed(score[2 * p])) begin
        pair_score[p] = score[2 * p + 1];
        pair_class[p] = 3'(2 * p + 1);
      end else begin
        pair_score[p] = score[2 * p];
        pair_class[p] = 3'(2 * p);
      end
    end
    for (int q = 0; q < 2; q++) begin
      if ($signed(pair_score[2 * q + 1]) > $signed(pair_score[2 * q])) begin
        quad_score[q] = pair_score[2 * q + 1];
        quad_class[q] = pair_class[2 * q + 1];
      end else begin
        quad_score[q] = pair_score[2 * q];
        quad_class[q] = pair_class[2 * q];
      end
    end
  end

  logic             compare_valid;
  logic [7:0]       compare_below;
  logic [1:0][15:0] compare_score;
  logic [1:0][1:0]  compare_class;
  logic [15:0]      compare_event;
  logic [31:0]      compare_time;
  logic             compare_malformed;
  logic             compare_coincident;

  always_ff @(posedge clk) begin
    if (!rst_n)
      compare_valid <= 1'b0;
    else
      compare_valid <= sel_valid;
  end

  always_ff @(posedge clk) begin
    if (sel_valid) begin
      compare_below <= below;
      compare_score <= quad_score;
      compare_class[0] <= quad_class[0][1:0];
      compare_class[1] <= quad_class[1][1:0];
      compare_event <= sel_event;
      compare_time <= sel_time;
      compare_malformed <= sel_malformed;
      compare_coincident <= sel_coincident;
    end
  end

  // Pick the bin and reason
  logic [2:0] final_bin;
  logic [1:0] final_reason;

  // Restore the class's upper bit, which is the half that it came from
  always_comb begin
    if ($signed(compare_score[1]) > $signed(compare_score[0]))
      final_bin = {1'b1, compare_class[1]};
    else
      final_bin = {1'b0, compare_class[0]};

    if (compare_malformed)
      final_reason = ReasonMalformed;
    else if (compare_coincident)
      final_reason = ReasonCoincident;
    else if (compare_below[final_bin])
      final_reason = ReasonBelow;
    else
      final_reason = ReasonSorted;
  end

  logic        decide_valid;
  logic [15:0] decide_event;
  logic [31:0] decide_time;
  logic [2:0]  decide_bin;
  logic [1:0]  decide_reason;

  always_ff @(posedge clk) begin
    if (!rst_n)
      decide_valid <= 1'b0;
    else
      decide_valid <= compare_valid;
  end

  always_ff @(posedge clk) begin
    if (compare_valid) begin
      decide_event <= compare_event;
      decide_time <= compare_time;
      decide_bin <= final_bin;
      decide_reason <= final_reason;
    end
  end

  // Queue decisions behind the head
  // Write every decision into the store, even one that goes straight to the head, and skip its slot
  // on the read side. This keeps gate_ready off the store entries' write enables.
  logic [StoreDepth-1:0][15:0] store_event;
  logic [StoreDepth-1:0][31:0] store_time;
  logic [StoreDepth-1:0][2:0]  store_bin;
  logic [StoreDepth-1:0][1:0]  store_reason;
  logic [2:0]                  store_count;
  logic [2:0]                  write_slot;
  logic [2:0]                  read_slot;
  logic                        store_empty;
  logic                        head_offered;
  logic                        leave;
  logic                        head_free;
  logic                        head_load;

  assign store_empty = store_count == 3'd0;
  assign head_offered = !store_empty || decide_valid;
  assign leave = gate_valid && gate_ready;
  assign head_free = !gate_valid || leave;
  assign head_load = head_free && head_offered;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_count <= 3'd0;
      write_slot <= 3'd0;
      read_slot <= 3'd0;
    end else begin
      if (decide_valid && !head_load)
        store_count <= store_count + 3'd1;
      else if (head_load && !decide_valid)
        store_count <= store_count - 3'd1;

      if (decide_valid) begin
        if (write_slot == 3'(StoreDepth - 1))
          write_slot <= 3'd0;
        else
          write_slot <= write_slot + 3'd1;
      end

      if (head_load) begin
        if (read_slot == 3'(StoreDepth - 1))
          read_slot <= 3'd0;
        else
          read_slot <= read_slot + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (decide_valid) begin
      store_event[write_slot] <= decide_event;
      store_time[write_slot] <= decide_time;
      store_bin[write_slot] <= decide_bin;
      store_reason[write_slot] <= decide_reason;
    end
  end

  // Load the gate output register
  logic [15:0] head_event;
  logic [31:0] head_time;
  logic [2:0]  head_bin;
  logic [1:0]  head_reason;

  always_comb begin
    if (store_empty) begin
      head_event = decide_event;
      head_time = decide_time;
      head_bin = decide_bin;
      head_reason = decide_reason;
    end else begin
      head_event = store_event[read_slot];
      head_time = store_time[read_slot];
      head_bin = store_bin[read_slot];
      head_reason = store_reason[read_slot];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gate_valid <= 1'b0;
      gate_event <= 16'd0;
      gate_time <= 32'd0;
      gate_bin <= 3'd0;
      gate_sort <= 1'b0;
      gate_reason <= 2'd0;
    end else if (head_load) begin
      gate_valid <= 1'b1;
      gate_event <= head_event;
      gate_time <= head_time;
      gate_bin <= head_bin;
      gate_sort <= head_reason == ReasonSorted;
      gate_reason <= head_reason;
    end else if (leave) begin
      gate_valid <= 1'b0;
    end
  end

  assign queue_empty = !gate_valid && store_empty;
  assign pending = {3'd0, gate_valid} + {1'b0, store_count} + {3'd0, compare_valid} + {3'd0, decide_valid};

endmodule
