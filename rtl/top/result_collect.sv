// Result capture and oldest-first select

module result_collect (
  input  logic              clk,
  input  logic              hub_rst_n,
  input  logic [3:0]        column_rst_n,

  // Lane result ports
  input  logic [7:0]        res_valid,
  output logic [7:0]        res_ready,
  input  logic [7:0][127:0] res_score,
  input  logic [7:0]        lane_idle,

  // Cell table
  input  logic [7:0]        entry_valid,
  input  logic [7:0][2:0]   entry_seq,
  input  logic [7:0][15:0]  entry_event,
  input  logic [7:0][31:0]  entry_fire_time,
  input  logic [7:0]        entry_malformed,
  input  logic [7:0]        entry_coincident,

  // Decisions queued or in flight behind the select
  input  logic [3:0]        decision_pending,

  output logic [7:0]        release_entry,
  output logic [7:0]        lane_idle_hub,
  output logic [2:0]        next_due,

  output logic              sel_valid,
  output logic [127:0]      sel_score,
  output logic [15:0]       sel_event,
  output logic [31:0]       sel_time,
  output logic              sel_malformed,
  output logic              sel_coincident
);

  localparam int Lanes = 8;

  // Map far lanes 0, 3, 4, 7 and near lanes 1, 2, 5, 6
  function automatic int far_lane(input int f);
    return (f % 2) * 3 + (f / 2) * 4;
  endfunction

  function automatic int near_lane(input int n);
    return 1 + (n % 2) + (n / 2) * 4;
  endfunction

  // Capture results beside the lanes
  logic [7:0]        capture;
  logic [7:0]        capture_next;
  logic [7:0]        armed;
  logic [7:0]        armed_next;
  logic [7:0]        capture_valid;
  logic [7:0][127:0] capture_score;
  logic [7:0]        idle_near;

  // Hold res_ready low after a capture until res_valid has been seen low. The lane registers
  // res_ready and keeps res_valid high for one cycle after the transfer.
  always_comb begin
    for (int i = 0; i < Lanes; i++) begin
      capture[i] = res_valid[i] && res_ready[i];
      capture_next[i] = capture[i] || (capture_valid[i] && !release_entry[i]);
      armed_next[i] = !res_valid[i] || (armed[i] && !capture[i]);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < Lanes; i++) begin
      if (!column_rst_n[i % 4]) begin
        capture_valid[i] <= 1'b0;
        armed[i] <= 1'b1;
        res_ready[i] <= 1'b0;
        idle_near[i] <= 1'b0;
      end else begin
        capture_valid[i] <= capture_next[i];
        armed[i] <= armed_next[i];
        res_ready[i] <= !capture_next[i] && armed_next[i];
        idle_near[i] <= lane_idle[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < Lanes; i++) begin
      if (capture[i])
        capture_score[i] <= res_score[i];
    end
  end

  // Repeat far results along the spine
  logic [3:0] repeat_valid;
  logic [3:0] idle_far;

  always_ff @(posedge clk) begin
    for (int f = 0; f < 4; f++) begin
      if (!column_rst_n[far_lane(f) % 4]) begin
        repeat_valid[f] <= 1'b0;
        idle_far[f] <= 1'b0;
      end else begin
        repeat_valid[f] <= capture_valid[far_lane(f)] && !release_entry[far_lane(f)];
        idle_far[f] <= idle_near[far_lane(f)];
      end
    end
  end

  // Gather candidates at the hub
  logic [7:0] candidate_valid;
  logic [7:0] candidate_next;

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      candidate_valid[near_lane(n)] = capture_valid[near_lane(n)];
      candidate_next[near_lane(n)] = capture_next[near_lane(n)];
      lane_idle_hub[near_lane(n)] = idle_near[near_lane(n)];
    end
    for (int f = 0; f < 4; f++) begin
      candidate_valid[far_lane(f)] = repeat_valid[f];
      candidate_next[far_lane(f)] = capture_valid[far_lane(f)] && !release_entry[far_lane(f)];
      lane_idle_hub[far_lane(f)] = idle_far[f];
    end
  end

  // Register the queue room
  // The select sees the occupancy of the cycle before. Count a result that passed in that cycle
  // through sel_valid, so the queue still fills to eight decisions. A slot freed at the gate port is
  // seen one cycle late.
  logic [4:0] occupancy;
  logic       room_spare;
  logic       room_last;
  logic       room;

  assign occupancy = {1'b0, decision_pending} + {4'd0, sel_valid};

  always_ff @(posedge clk) begin
    if (!hub_rst_n) begin
      room_spare <= 1'b0;
      room_last <= 1'b0;
    end else begin
      room_spare <= occupancy < 5'd7;
      room_last <= occupancy < 5'd8;
    end
  end

  assign room = room_spare || (room_last && !sel_valid);

  // Register the due flags a cycle ahead
  // A lane is due when its candidate is valid and its entry holds the next sequence number. Build
  // the flag from the state of the next cycle, so the select itself is only the AND-OR below. A lane
  // given a new cell cannot hold a candidate yet, so its old entry is good enough here.
  logic [7:0] due;
  logic [7:0] due_next;
  logic       passing;
  logic [2:0] due_number;

  assign passing = release_entry != 8'd0;
  assign due_number = passing ? next_due + 3'd1 : next_due;

  always_comb begin
    for (int i = 0; i < Lanes; i++) begin
      release_entry[i] = due[i] && room;
      due_next[i] = candidate_next[i] && entry_valid[i] && entry_seq[i] == due_number;
    end
  end

  always_ff @(posedge clk) begin
    if (!hub_rst_n) begin
      due <= 8'd0;
      sel_valid <= 1'b0;
      next_due <= 3'd0;
    end else begin
      due <= due_next;
      sel_valid <= passing;
      next_due <= due_number;
    end
  end

  // Repeat the far scores already masked
  // The repeater loads a far score only for the cycle in which its lane is due and loads zero
  // otherwise, so the select ORs the far scores without a mask.
  logic [3:0][127:0] repeat_score;

  always_ff @(posedge clk) begin
    for (int f = 0; f < 4; f++) begin
      repeat_score[f] <= {128{due_next[far_lane(f)]}} & capture_score[far_lane(f)];
    end
  end

  // Offer the near scores already masked
  // A near score is masked beside its capture register in the cycle before it is due, with the
  // value that the capture register loads on the same edge. The select then ORs registered values
  // only, and due does not fan out along the spine to every score bit (run 19, -63.1 ps at SS
  // from due[2] to sel_score[124]).
  logic [3:0][127:0] offer_score;

  always_ff @(posedge clk) begin
    for (int n = 0; n < 4; n++) begin
      if (capture[near_lane(n)])
        offer_score[n] <= {128{due_next[near_lane(n)]}} & res_score[near_lane(n)];
      else
        offer_score[n] <= {128{due_next[near_lane(n)]}} & capture_score[near_lane(n)];
    end
  end

  // Pass only the result that is next due
  logic [127:0] pick_score;
  logic [15:0]  pick_event;
  logic [31:0]  pick_time;
  logic         pick_malformed;
  logic         pick_coincident;

  always_comb begin
    pick_score = '0;
    for (int n = 0; n < 4; n++) begin
      pick_score = pick_score | offer_score[n];
    end
    for (int f = 0; f < 4; f++) begin
      pick_score = pick_score | repeat_score[f];
    end
  end

  always_comb begin
    pick_event = '0;
    pick_time = '0;
    pick_malformed = 1'b0;
    pick_coincident = 1'b0;
    for (int i = 0; i < Lanes; i++) begin
      pick_event = pick_event | ({16{due[i]}} & entry_event[i]);
      pick_time = pick_time | ({32{due[i]}} & entry_fire_time[i]);
      pick_malformed = pick_malformed | (due[i] & entry_malformed[i]);
      pick_coincident = pick_coincident | (due[i] & entry_coincident[i]);
    end
  end

  // Load the selected fields without an enable, because the decision reads them only with sel_valid
  always_ff @(posedge clk) begin
    sel_score <= pick_score;
    sel_event <= pick_event;
    sel_time <= pick_time;
    sel_malformed <= pick_malformed;
    sel_coincident <= pick_coincident;
  end

endmodule
