// Peak search, subpixel offset and depth word of each back pixel.
module sld_peak #(
  parameter int LANES = 16
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   stall,
  input  logic                   scan_en,
  input  logic                   slot_valid,
  input  logic [9:0]             slot_x,
  input  logic [8:0]             slot_y,
  input  logic                   slot_row_last,
  input  logic [6:0]             query_count,
  input  logic [6:0]             front_min_dots,
  input  logic [3:0]             front_conf_shift,
  input  logic [LANES-1:0][13:0] lane_score,
  input  logic [LANES-1:0]       lane_valid,
  output logic                   depth_push,
  output logic [15:0]            depth_word,
  output logic                   depth_first,
  output logic                   depth_last,
  output logic                   frame_done
);

  localparam int P = 64 / LANES;
  localparam int PHASE_BITS = $clog2(P);
  localparam int LANE_BITS = $clog2(LANES);
  localparam int CANDIDATES = LANES / 4;

  // The selection of group p is registered at the end of phase p - 1 and scored by the
  // lanes in phase p, so lane_score of group p arrives in phase p + 3. The tree takes
  // phases p + 3 and p + 4, and the group is merged into the best score in phase p + 5.
  // The depth word is pushed in cycle P + 7 of the pixel's slot, counted from its phase 0.

  typedef struct packed {
    logic [13:0]          score;
    logic [13:0]          left;
    logic [13:0]          right;
    logic [LANE_BITS-1:0] lane;
  } candidate_t;

  // Ties keep the lower lane, which is the lower disparity.
  function automatic candidate_t better(candidate_t lower, candidate_t upper);
    return (upper.score > lower.score) ? upper : lower;
  endfunction

  // RESET AND PHASE
  (* keep *) logic         reset_copy;  // one copy per unit, placed with it
  logic                  control_clk;
  logic [PHASE_BITS-1:0] phase;
  logic                  tree_valid;
  logic                  group_valid;
  logic                  final_valid;
  logic                  prepare_valid;
  logic                  push_valid;

  always_ff @(posedge clk) begin
    reset_copy <= reset;
  end

  sld_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (~stall | reset_copy),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  // FRAME SETTINGS
  logic       first_pixel;
  logic [6:0] min_dots;
  logic [3:0] conf_shift;
  logic       settings_clk;

  assign first_pixel = (slot_x == 10'd0) & (slot_y == 9'd0);

  sld_clock_gate u_settings_gate (
    .clk         (clk),
    .enable      ((slot_valid & first_pixel & (phase == PHASE_BITS'(0)) & ~stall) | reset_copy),
    .test_enable (scan_en),
    .gated_clk   (settings_clk)
  );

  always_ff @(posedge settings_clk) begin
    min_dots <= front_min_dots;
    conf_shift <= front_conf_shift;
  end

  // PIXEL CAPTURE
  // Captured in phase 1, after the settings load of a frame's first pixel. The pixel's
  // first group is merged five cycles after its slot starts, before the next capture.
  logic       pixel_valid;
  logic [3:0] pixel_shift;
  logic       pixel_first;
  logic       pixel_last;
  logic       pixel_frame_last;
  logic       pixel_clk;

  sld_clock_gate u_pixel_gate (
    .clk         (clk),
    .enable      ((slot_valid & (phase == PHASE_BITS'(1)) & ~stall) | reset_copy),
    .test_enable (scan_en),
    .gated_clk   (pixel_clk)
  );

  always_ff @(posedge pixel_clk) begin
    pixel_valid <= query_count >= min_dots;
    pixel_shift <= conf_shift;
    pixel_first <= first_pixel;
    pixel_last <= slot_x == 10'd639;
    pixel_frame_last <= (slot_x == 10'd639) & slot_row_last;
  end

  // TREE, FIRST HALF
  // Nodes are in heap order, node i above nodes 2i and 2i + 1, with lane k at node
  // LANES + k. Lane 0 takes its left neighbour from the last lane of the previous group.
  candidate_t [2*LANES-1:CANDIDATES] first_tree;
  candidate_t [CANDIDATES-1:0]       tree_stage;
  logic [13:0]                       tree_lead;
  logic [13:0]                       previous_last;
  logic                              tree_clk;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_leaf
    assign first_tree[LANES + lane].score = lane_score[lane];
    assign first_tree[LANES + lane].lane = LANE_BITS'(lane);

    if (lane == 0) begin : g_first
      assign first_tree[LANES + lane].left = previous_last;
    end else begin : g_inner_left
      assign first_tree[LANES + lane].left = lane_score[lane - 1];
    end

    if (lane == LANES - 1) begin : g_last
      assign first_tree[LANES + lane].right = '0;
    end else begin : g_inner_right
      assign first_tree[LANES + lane].right = lane_score[lane + 1];
    end
  end

  for (genvar node = CANDIDATES; node < LANES; node++) begin : g_first_node
    assign first_tree[node] = better(first_tree[2 * node], first_tree[2 * node + 1]);
  end

  sld_clock_gate u_tree_gate (
    .clk         (clk),
    .enable      ((lane_valid[0] & ~stall) | reset_copy),
    .test_enable (scan_en),
    .gated_clk   (tree_clk)
  );

  always_ff @(posedge tree_clk) begin
    tree_stage <= first_tree[2*CANDIDATES-1:CANDIDATES];
    tree_lead <= lane_score[0];
    previous_last <= lane_score[LANES-1];
  end

  // TREE, SECOND HALF
  candidate_t [2*CANDIDATES-1:1] second_tree;
  candidate_t                    group_best;
  logic [13:0]                   group_lead;
  logic                          group_clk;

  assign second_tree[2*CANDIDATES-1:CANDIDATES] = tree_stage;

  for (genvar node = 1; node < CANDIDATES; node++) begin : g_second_node
    assign second_tree[node] = better(second_tree[2 * node], second_tree[2 * node + 1]);
  end

  sld_clock_gate u_group_gate (
    .clk         (clk),
    .enable      ((tree_valid & ~stall) | reset_copy),
    .test_enable (scan_en),
    .gated_clk   (group_clk)
  );

  always_ff @(posedge group_clk) begin
    group_best <= second_tree[1];
    group_lead <= tree_lead;
  end

  // MERGE
  // The merged group was scored five cycles earlier, so its index follows from the phase.
  // A best score in the last lane takes its right neighbour from lane 0 of the next group.
  logic [PHASE_BITS-1:0] merge_group;
  logic                  first_group;
  logic                  replace;
  logic [13:0]           best_score;
  logic [13:0]           best_left;
  logic [13:0]           best_right;
  logic [5:0]            best_disparity;
  logic                  right_pending;
  logic                  merge_clk;

  assign merge_group = phase - PHASE_BITS'(5);
  assign first_group = merge_group == PHASE_BITS'(0);
  assign replace = first_group | (group_best.score > best_score);

  sld_clock_gate u_merge_gate (
    .clk         (clk),
    .enable      ((group_valid & ~stall) | reset_copy),
    .test_enable (scan_en),
    .gated_clk   (merge_clk)
  );

  always_ff @(posedge merge_clk) begin
    if (reset_copy) begin
      right_pending <= 1'b0;
    end else begin
      right_pending <= replace & (group_best.lane == LANE_BITS'(LANES - 1));
    end
    if (replace) begin
      best_score <= group_best.score;
      best_left <= group_best.left;
      best_right <= group_best.right;
      best_disparity <= {merge_group, group_best.lane};
    end else if (right_pending) begin
      best_right <= group_lead;
    end
  end

  // MERGED PIXEL
  logic       merged_valid;
  logic [3:0] merged_shift;
  logic       merged_first;
  logic       merged_last;
  logic       merged_frame_last;
  logic       merged_clk;

  sld_clock_gate u_merged_gate (
    .clk         (clk),
    .enable      ((group_valid & first_group & ~stall) | reset_copy),
    .test_enable (scan_en),
    .gated_clk   (merged_clk)
  );

  always_ff @(posedge merged_clk) begin
    merged_valid <= pixel_valid;
    merged_shift <= pixel_shift;
    merged_first <= pixel_first;
    merged_last <= pixel_last;
    merged_frame_last <= pixel_frame_last;
  end

  // OFFSET TERMS AND CONFIDENCE
  logic [13:0] shifted_score;
  logic        prepare_edge;
  logic        prepare_negative;
  logic [13:0] prepare_magnitude;
  logic [14:0] prepare_denominator;
  logic [5:0]  prepare_confidence;
  logic [5:0]  prepare_disparity;
  logic [5:0]  prepare_below;
  logic        prepare_pixel_valid;
  logic        prepare_first;
  logic        prepare_last;
  logic        prepare_frame_last;
  logic        prepare_clk;

  assign shifted_score = best_score >> merged_shift;

  sld_clock_gate u_prepare_gate (
    .clk         (clk),
    .enable      ((final_valid & ~stall) | reset_copy),
    .test_enable (scan_en),
    .gated_clk   (prepare_clk)
  );

  // The denominator is only used when the peak is inside 1 to 62, where it is positive.
  always_ff @(posedge prepare_clk) begin
    prepare_edge <= (best_disparity == 6'd0) | (best_disparity == 6'd63);
    prepare_negative <= best_right < best_left;
    prepare_magnitude <= (best_right < best_left) ? best_left - best_right : best_right - best_left;
    prepare_denominator <= {best_score, 1'b0} - 15'(best_left) - 15'(best_right);
    prepare_confidence <= (shifted_score > 14'd63) ? 6'd63 : shifted_score[5:0];
    prepare_disparity <= best_disparity;
    prepare_below <= best_disparity - 6'd1;
    prepare_pixel_valid <= merged_valid;
    prepare_first <= merged_first;
    prepare_last <= merged_last;
    prepare_frame_last <= merged_frame_last;
  end

  // OFFSET AND DEPTH WORD
  logic [16:0] scaled;
  logic [16:0] single;
  logic [16:0] double;
  logic [16:0] triple;
  logic [16:0] quadruple;
  logic [2:0]  fitted;
  logic [2:0]  steps;
  logic [8:0]  fine_disparity;
  logic        frame_last;
  logic        output_clk;

  assign scaled = {1'b0, prepare_magnitude, 2'b00};
  assign single = 17'(prepare_denominator);
  assign double = {1'b0, prepare_denominator, 1'b0};
  assign triple = single + double;
  assign quadruple = {prepare_denominator, 2'b00};
  assign fitted = 3'(scaled >= single) + 3'(scaled >= double) + 3'(scaled >= triple) + 3'(scaled >= quadruple);
  assign steps = prepare_edge ? 3'd0 : fitted;
  assign fine_disparity = (prepare_negative & (steps != 3'd0)) ? {prepare_below, 3'(-steps)} : {prepare_disparity, steps};

  sld_clock_gate u_output_gate (
    .clk         (clk),
    .enable      ((prepare_valid & ~stall) | reset_copy),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    depth_word <= prepare_pixel_valid ? {1'b1, prepare_confidence, fine_disparity} : 16'd0;
    depth_first <= prepare_first;
    depth_last <= prepare_last;
    frame_last <= prepare_frame_last;
  end

  // CONTROL
  always_ff @(posedge control_clk) begin
    if (reset_copy) begin
      phase <= '0;
      tree_valid <= 1'b0;
      group_valid <= 1'b0;
      final_valid <= 1'b0;
      prepare_valid <= 1'b0;
      push_valid <= 1'b0;
    end else begin
      phase <= phase + 1'b1;
      tree_valid <= lane_valid[0];
      group_valid <= tree_valid;
      final_valid <= group_valid & (merge_group == PHASE_BITS'(P - 1));
      prepare_valid <= final_valid;
      push_valid <= prepare_valid;
    end
  end

  // Pushes wait out a stall with the word held.
  assign depth_push = push_valid & ~stall;
  assign frame_done = push_valid & frame_last & ~stall;

  // CHECKS
  // Every lane runs the same pipeline, so lane 0 stands for all of them.
  always @(posedge clk) begin
    if (!reset_copy) begin
      assert ((lane_valid == '0) || (lane_valid == '1)) else $error("lane valid bits differ");
    end
  end

endmodule
