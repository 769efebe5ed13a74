// Lane scheduler, contexts and FMA

module bfu_lane_scheduler #(
  parameter int SELECT_LATENCY = 4,
  parameter int CONTEXTS = 6
) (
  input  logic                  clk,
  input  logic                  scan_en,
  input  logic                  reset,
  input  logic                  hold_l,
  input  logic                  evaluate,
  input  logic [7:0]            tag,
  input  logic                  invalid,
  input  logic                  is_inf,
  input  logic                  asymptotic,
  input  logic [3:0]            order,
  input  logic [63:0]           t,
  input  logic [63:0]           y1,
  input  logic [63:0]           y3,
  input  logic [63:0]           y5,
  input  logic [63:0]           y7,
  input  logic [63:0]           seed,
  input  logic [511:0]          window,
  input  logic [63:0]           exp_value,
  output logic                  lookup,
  output logic [CONTEXTS-1:0]   retire,
  output logic [8*CONTEXTS-1:0] context_tag,
  output logic [4*CONTEXTS-1:0] context_order,
  output logic [CONTEXTS-1:0]   context_invalid,
  output logic [CONTEXTS-1:0]   context_is_inf,
  output logic [640*CONTEXTS-1:0] context_entries
);

  localparam int OPS = 30;
  localparam int EXP_STAGE = SELECT_LATENCY + 2;
  localparam int ISSUE_START = SELECT_LATENCY + 3;
  localparam int FMA_LATENCY = 6;
  localparam int FRAME = 32;
  localparam int RETIRE_AGE = ISSUE_START + offset(OPS - 1) + FMA_LATENCY + 1;

  localparam logic [1:0] SOURCE_ENTRY = 2'd0;
  localparam logic [1:0] SOURCE_WINDOW = 2'd1;
  localparam logic [1:0] SOURCE_BYPASS = 2'd2;
  localparam logic [1:0] SOURCE_CONSTANT = 2'd3;

  localparam logic [2:0] SCALE_NONE = 3'd0;
  localparam logic [2:0] SCALE_DOUBLE = 3'd1;
  localparam logic [2:0] SCALE_HALF = 3'd2;
  localparam logic [2:0] SCALE_QUARTER = 3'd3;
  localparam logic [2:0] SCALE_EIGHTH = 3'd4;

  localparam logic [4:0] CONSTANT_ZERO = 5'd0;
  localparam logic [4:0] CONSTANT_ONE = 5'd1;
  localparam logic [4:0] CONSTANT_ROOT_PI_HALF = 5'd2;

  // Frame phase and evaluation pipeline
  logic [4:0]  phase;
  logic [4:0]  phase_next;
  logic        started;
  logic [EXP_STAGE:1] stage_valid;
  logic [2:0]  newest;
  logic [2:0]  allocate_index;
  logic [8:0]  slot_q;
  logic        control_clk;

  // Plan stage
  logic                slot_hit;
  logic [2:0]          slot_frame;
  logic [4:0]          slot_op;
  logic [CONTEXTS-1:0] plan_match;
  logic                plan_valid;
  logic                plan_asymptotic;
  logic [3:0]          plan_order;

  logic [1:0] plan_a_source;
  logic [3:0] plan_a_entry;
  logic [2:0] plan_a_slot;
  logic [4:0] plan_a_constant;
  logic [2:0] plan_a_scale;
  logic       plan_a_negate;
  logic [1:0] plan_b_source;
  logic [3:0] plan_b_entry;
  logic [2:0] plan_b_slot;
  logic [4:0] plan_b_constant;
  logic [2:0] plan_b_scale;
  logic       plan_b_negate;
  logic [1:0] plan_c_source;
  logic [3:0] plan_c_entry;
  logic [2:0] plan_c_slot;
  logic [4:0] plan_c_constant;
  logic [2:0] plan_c_scale;
  logic       plan_c_negate;
  logic       plan_write;
  logic [3:0] plan_write_entry;

  // Staging of context entries
  logic [CONTEXTS-1:0] result_write;
  logic [CONTEXTS-1:0] exp_write;
  logic [CONTEXTS-1:0] save_write;
  logic [CONTEXTS-1:0] capture;
  logic                plan_result_write;
  logic                plan_exp_write;
  logic                plan_save_write;
  logic                plan_capture;
  logic                a_forward_result;
  logic                a_forward_exp;
  logic                b_forward_result;
  logic                c_forward_exp;

  // Issue stage
  logic                issue_valid;
  logic [CONTEXTS-1:0] issue_context;
  logic [1:0]          issue_a_source;
  logic [4:0]          issue_a_constant;
  logic [2:0]          issue_a_scale;
  logic                issue_a_negate;
  logic [1:0]          issue_b_source;
  logic [4:0]          issue_b_constant;
  logic [2:0]          issue_b_scale;
  logic                issue_b_negate;
  logic [1:0]          issue_c_source;
  logic [4:0]          issue_c_constant;
  logic [2:0]          issue_c_scale;
  logic                issue_c_negate;
  logic                issue_write;
  logic [3:0]          issue_write_entry;
  logic                plan_clk;

  // Operands and FMA
  logic [63:0] operand_a;
  logic [63:0] operand_b;
  logic [63:0] operand_c;
  logic [63:0] a_q;
  logic [63:0] b_q;
  logic [63:0] c_q;
  logic [63:0] result;
  logic        operand_clk;
  logic        fma_clk;

  // Write-back pipeline
  logic [FMA_LATENCY-1:0] writeback_valid;
  logic [3:0]             writeback_entry [0:FMA_LATENCY-1];
  logic [2:0]             writeback_context [0:FMA_LATENCY-1];

  // Window save of the newest evaluation
  logic [3:0]  newest_order;
  logic        newest_taylor;
  logic [63:0] save_value;

  // Context state
  logic [CONTEXTS-1:0] context_active;
  logic [2:0]          context_frame [0:CONTEXTS-1];
  logic [CONTEXTS-1:0] context_asymptotic;

  // Space the ops six cycles apart, with one extra cycle from op 16 on so that the
  // 30 ops take distinct slots of the 32-cycle frame (slots 21 and 27 stay idle)
  function automatic int offset(input int op);
    offset = (op < 16) ? 6 * op : 6 * op + 1;
  endfunction

  // Look up the op that issues in the next cycle, from the frame phase
  function automatic logic [8:0] plan_slot(input logic [4:0] phase_value);
    plan_slot = 9'd0;
    for (int k = 0; k < OPS; k++) begin
      if (5'((ISSUE_START - 1 + offset(k)) % FRAME) == phase_value) begin
        plan_slot = {1'b1, 3'((ISSUE_START - 1 + offset(k)) / FRAME), 5'(k)};
      end
    end
  endfunction

  // Pick the Taylor entry that is free from the window save until op 16: neither T,
  // the step bank, F_M nor e^-T lives there, and the recursion writes it only later
  function automatic logic [3:0] spare_entry(input logic [3:0] order_value);
    if (order_value >= 4'd5) begin
      spare_entry = (order_value == 4'd5) ? 4'd6 : 4'd5;
    end else begin
      spare_entry = (order_value == 4'd1) ? 4'd2 : 4'd1;
    end
  endfunction

  // Constant operands
  function automatic logic [63:0] constant_word(input logic [4:0] code);
    case (code)
      5'd1: constant_word = 64'h3FF0000000000000;
      5'd2: constant_word = 64'h3FEC5BF891B4EF6B;
      5'd3: constant_word = 64'h3FD5555555555555;
      5'd4: constant_word = 64'h3FC999999999999A;
      5'd5: constant_word = 64'h3FC2492492492492;
      5'd6: constant_word = 64'h3FBC71C71C71C71C;
      5'd7: constant_word = 64'h3FB745D1745D1746;
      5'd8: constant_word = 64'h3FB3B13B13B13B14;
      5'd9: constant_word = 64'h3FB1111111111111;
      5'd10: constant_word = 64'h4008000000000000;
      5'd11: constant_word = 64'h4014000000000000;
      5'd12: constant_word = 64'h401C000000000000;
      5'd13: constant_word = 64'h4022000000000000;
      5'd14: constant_word = 64'h4026000000000000;
      5'd15: constant_word = 64'h402A000000000000;
      5'd16: constant_word = 64'h402E000000000000;
      default: constant_word = 64'd0;
    endcase
  endfunction

  // Advance the phase, which restarts with each evaluation
  assign phase_next = evaluate ? 5'd1 : phase + 5'd1;
  assign allocate_index = (newest == 3'(CONTEXTS - 1)) ? 3'd0 : newest + 3'd1;

  bfu_clock_gate u_control_gate (
    .clk(clk),
    .enable(~hold_l),
    .scan_en(scan_en),
    .gated_clk(control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (reset) begin
      phase <= 5'd0;
      started <= 1'b0;
      stage_valid <= '0;
      newest <= 3'(CONTEXTS - 1);
      slot_q <= 9'd0;
      issue_valid <= 1'b0;
      writeback_valid <= '0;
    end else begin
      phase <= phase_next;
      started <= started | evaluate;
      stage_valid <= {stage_valid[EXP_STAGE-1:1], evaluate};
      newest <= evaluate ? allocate_index : newest;
      slot_q <= plan_slot(phase_next);
      issue_valid <= plan_valid;
      writeback_valid <= {writeback_valid[FMA_LATENCY-2:0], issue_valid & issue_write};
    end
  end

  assign lookup = stage_valid[SELECT_LATENCY];

`ifndef SYNTHESIS
  // Start checking after the first reset, since a random start state breaks every invariant
  // At the top the reset reaches a lane some cycles after the hub, and a gate-level run from random state
  // tripped the context check before it.
  bit checking = 1'b0;

  // A scan shift loads every register, so stop checking while scan_en is high, until the reset that follows it
  always_ff @(posedge clk) begin
    if (scan_en) begin
      checking <= 1'b0;
    end else if (reset) begin
      checking <= 1'b1;
    end
  end

  // Check the modulo schedule of the starts
  always_ff @(posedge clk) begin
    if (checking && !scan_en && !reset && !hold_l && evaluate && started) begin
      assert (phase == 5'd0)
        else $error("evaluation starts %0d lane cycles off the 32-cycle frame", phase);
    end
    if (checking && !scan_en && !reset && !hold_l && evaluate) begin
      assert (!context_active[allocate_index])
        else $error("evaluation allocates a busy context");
    end
  end
`endif

  // Save the window word of order M, because op 6 issues after the next evaluation has
  // loaded the shared window
  always_comb begin
    newest_order = 4'd0;
    newest_taylor = 1'b0;
    for (int n = 0; n < CONTEXTS; n++) begin
      if (newest == 3'(n)) begin
        newest_order = context_order[4*n +: 4];
        newest_taylor = ~context_asymptotic[n] & ~context_invalid[n] & ~context_is_inf[n];
      end
    end
  end

  assign save_value = window[64*newest_order[2:0] +: 64];

  // Place the contexts
  for (genvar n = 0; n < CONTEXTS; n++) begin : g_context
    assign result_write[n] = writeback_valid[FMA_LATENCY-1] & (writeback_context[FMA_LATENCY-1] == 3'(n));
    assign exp_write[n] = stage_valid[EXP_STAGE] & (newest == 3'(n));
    assign save_write[n] = exp_write[n] & newest_taylor;
    assign capture[n] = stage_valid[SELECT_LATENCY] & (newest == 3'(n));
    assign retire[n] = context_active[n] & (context_frame[n] == 3'(RETIRE_AGE / FRAME)) & (phase == 5'(RETIRE_AGE % FRAME));

    bfu_lane_context u_context (
      .clk(clk),
      .scan_en(scan_en),
      .reset(reset),
      .hold_l(hold_l),
      .allocate(evaluate & (allocate_index == 3'(n))),
      .tag_in(tag),
      .frame_step(phase == 5'd31),
      .retire(retire[n]),
      .capture(capture[n]),
      .invalid_in(invalid),
      .is_inf_in(is_inf),
      .asymptotic_in(asymptotic),
      .order_in(order),
      .t(t),
      .y1(y1),
      .y3(y3),
      .y5(y5),
      .y7(y7),
      .seed(seed),
      .exp_write(exp_write[n]),
      .exp_value(exp_value),
      .save_write(save_write[n]),
      .save_entry(spare_entry(newest_order)),
      .save_value(save_value),
      .result_write(result_write[n]),
      .result_entry(writeback_entry[FMA_LATENCY-1]),
      .result(result),
      .active(context_active[n]),
      .frame(context_frame[n]),
      .tag(context_tag[8*n +: 8]),
      .invalid(context_invalid[n]),
      .is_inf(context_is_inf[n]),
      .asymptotic(context_asymptotic[n]),
      .order(context_order[4*n +: 4]),
      .entries(context_entries[640*n +: 640])
    );
  end

  // Find the context whose op issues next
  assign slot_hit = slot_q[8];
  assign slot_frame = slot_q[7:5];
  assign slot_op = slot_q[4:0];

  always_comb begin
    plan_asymptotic = 1'b0;
    plan_order = 4'd0;
    plan_valid = 1'b0;
    for (int n = 0; n < CONTEXTS; n++) begin
      plan_match[n] = slot_hit & context_active[n] & (context_frame[n] == slot_frame);
      if (plan_match[n]) begin
        plan_asymptotic = context_asymptotic[n];
        plan_order = context_order[4*n +: 4];
        plan_valid = ~context_invalid[n] & ~context_is_inf[n];
      end
    end
  end

  // Decode the operand sources of the op
  always_comb begin
    int op;
    int step;
    int order_value;
    int power;
    int bank;
    int y_index;
    int y_entry;
    logic [2:0] y_scale;
    int newton_entry;

    op = int'(slot_op);
    step = 0;
    power = 0;
    newton_entry = 2;
    order_value = int'(plan_order);
    bank = (order_value >= 5) ? 1 : 5;

    plan_a_source = SOURCE_BYPASS;
    plan_a_entry = 4'd0;
    plan_a_slot = 3'd0;
    plan_a_constant = CONSTANT_ZERO;
    plan_a_scale = SCALE_NONE;
    plan_a_negate = 1'b0;
    plan_b_source = SOURCE_BYPASS;
    plan_b_entry = 4'd0;
    plan_b_slot = 3'd0;
    plan_b_constant = CONSTANT_ZERO;
    plan_b_scale = SCALE_NONE;
    plan_b_negate = 1'b0;
    plan_c_source = SOURCE_CONSTANT;
    plan_c_entry = 4'd0;
    plan_c_slot = 3'd0;
    plan_c_constant = CONSTANT_ZERO;
    plan_c_scale = SCALE_NONE;
    plan_c_negate = 1'b0;
    plan_write = 1'b0;
    plan_write_entry = 4'd0;

    // Map the step multiplier y_k onto the bank of y, y/3, y/5 and y/7
    y_index = (op <= 6) ? 7 - op : 15 - op;
    case (y_index)
      2: begin
        y_entry = bank;
        y_scale = SCALE_HALF;
      end
      3: begin
        y_entry = bank + 1;
        y_scale = SCALE_NONE;
      end
      4: begin
        y_entry = bank;
        y_scale = SCALE_QUARTER;
      end
      5: begin
        y_entry = bank + 2;
        y_scale = SCALE_NONE;
      end
      6: begin
        y_entry = bank + 1;
        y_scale = SCALE_HALF;
      end
      7: begin
        y_entry = bank + 3;
        y_scale = SCALE_NONE;
      end
      8: begin
        y_entry = bank;
        y_scale = SCALE_EIGHTH;
      end
      default: begin
        y_entry = bank;
        y_scale = SCALE_NONE;
      end
    endcase

    if (!plan_asymptotic) begin
      if (op <= 14) begin
        // Sum the series for F_M and e^-T
        plan_b_source = SOURCE_ENTRY;
        plan_b_entry = 4'(y_entry);
        plan_b_scale = y_scale;
        if (op == 6) begin
          plan_c_source = SOURCE_ENTRY;
          plan_c_entry = spare_entry(plan_order);
        end else if (op < 6) begin
          plan_c_source = SOURCE_WINDOW;
          plan_c_slot = 3'(order_value + 6 - op);
        end else begin
          plan_c_source = SOURCE_ENTRY;
          plan_c_entry = 4'd9;
        end
        if (op == 0) begin
          plan_a_source = SOURCE_WINDOW;
          plan_a_slot = 3'(order_value + 7);
        end else if (op == 7) begin
          plan_a_source = SOURCE_ENTRY;
          plan_a_entry = 4'd9;
        end
        if (op == 6) begin
          plan_write = 1'b1;
          plan_write_entry = plan_order;
        end
        if (op == 14) begin
          plan_write = 1'b1;
          plan_write_entry = 4'd9;
        end
      end else begin
        // Recurse downward, discarding the steps above M
        step = op - 15;
        power = 8 - step / 2;
        if (step % 2 == 0) begin
          plan_a_source = SOURCE_ENTRY;
          plan_a_entry = 4'd0;
          plan_a_scale = SCALE_DOUBLE;
          if (power >= order_value) begin
            plan_b_source = SOURCE_ENTRY;
            plan_b_entry = plan_order;
          end
          if (op == 15) begin
            plan_c_source = SOURCE_BYPASS;
          end else begin
            plan_c_source = SOURCE_ENTRY;
            plan_c_entry = 4'd9;
          end
          if (op == 15) begin
            plan_write = 1'b1;
            plan_write_entry = spare_entry(plan_order);
          end
          if (power == 1 && order_value >= 1) begin
            plan_write = 1'b1;
            plan_write_entry = 4'd0;
          end
        end else begin
          // Op 16 issues seven cycles after op 15, when the bypass has moved on
          if (op == 16) begin
            plan_a_source = SOURCE_ENTRY;
            plan_a_entry = spare_entry(plan_order);
          end
          plan_b_source = SOURCE_CONSTANT;
          plan_b_constant = 5'(power + 1);
          if (power <= order_value) begin
            plan_write = 1'b1;
            plan_write_entry = 4'(power - 1);
          end
        end
      end
    end else begin
      if (op == 0) begin
        // Correct the exponential word
        plan_a_source = SOURCE_ENTRY;
        plan_a_entry = 4'd9;
        plan_b_source = SOURCE_ENTRY;
        plan_b_entry = 4'd5;
        plan_c_source = SOURCE_ENTRY;
        plan_c_entry = 4'd9;
        plan_write = 1'b1;
        plan_write_entry = 4'd9;
      end else if (op <= 9) begin
        // Refine 1/sqrt(T), s0 in entry 2 and later s in entry 3
        newton_entry = (op <= 3) ? 2 : 3;
        case ((op - 1) % 3)
          0: begin
            plan_a_source = SOURCE_ENTRY;
            plan_a_entry = 4'd0;
            if (op == 1) begin
              plan_b_source = SOURCE_ENTRY;
              plan_b_entry = 4'd2;
            end
          end
          1: begin
            plan_a_negate = 1'b1;
            plan_b_source = SOURCE_ENTRY;
            plan_b_entry = 4'(newton_entry);
            plan_c_constant = CONSTANT_ONE;
          end
          default: begin
            plan_a_source = SOURCE_ENTRY;
            plan_a_entry = 4'(newton_entry);
            plan_a_scale = SCALE_HALF;
            plan_c_source = SOURCE_ENTRY;
            plan_c_entry = 4'(newton_entry);
            plan_write = 1'b1;
            plan_write_entry = 4'd3;
          end
        endcase
      end else if (op == 10) begin
        // Square s into p, kept in entry 8
        plan_write = 1'b1;
        plan_write_entry = 4'd8;
      end else if (op == 11) begin
        plan_a_scale = SCALE_HALF;
        plan_a_negate = 1'b1;
        plan_b_scale = SCALE_HALF;
        plan_c_source = SOURCE_BYPASS;
        plan_c_scale = SCALE_HALF;
      end else if (op == 12) begin
        plan_a_source = SOURCE_ENTRY;
        plan_a_entry = 4'd9;
      end else if (op == 13) begin
        // Form F_0
        plan_a_source = SOURCE_CONSTANT;
        plan_a_constant = CONSTANT_ROOT_PI_HALF;
        plan_b_source = SOURCE_ENTRY;
        plan_b_entry = 4'd3;
        plan_c_source = SOURCE_BYPASS;
        plan_c_negate = 1'b1;
        plan_write = 1'b1;
        plan_write_entry = 4'd0;
      end else begin
        // Recurse upward through every order
        step = op - 14;
        power = step / 2;
        if (step % 2 == 0) begin
          plan_a_source = SOURCE_CONSTANT;
          plan_a_constant = (power == 0) ? CONSTANT_ONE : 5'(9 + power);
          if (op == 16) begin
            plan_b_source = SOURCE_ENTRY;
            plan_b_entry = 4'd1;
          end
          plan_c_source = SOURCE_ENTRY;
          plan_c_entry = 4'd9;
          plan_c_negate = 1'b1;
        end else begin
          plan_b_source = SOURCE_ENTRY;
          plan_b_entry = 4'd8;
          plan_b_scale = SCALE_HALF;
          plan_write = 1'b1;
          plan_write_entry = 4'(power + 1);
        end
      end
    end
  end

  // Register the plan for the issue cycle
  bfu_clock_gate u_plan_gate (
    .clk(clk),
    .enable((plan_valid | reset) & ~hold_l),
    .scan_en(scan_en),
    .gated_clk(plan_clk)
  );

  always_ff @(posedge plan_clk) begin
    issue_context <= plan_match;
    issue_a_source <= plan_a_source;
    issue_a_constant <= plan_a_constant;
    issue_a_scale <= plan_a_scale;
    issue_a_negate <= plan_a_negate;
    issue_b_source <= plan_b_source;
    issue_b_constant <= plan_b_constant;
    issue_b_scale <= plan_b_scale;
    issue_b_negate <= plan_b_negate;
    issue_c_source <= plan_c_source;
    issue_c_constant <= plan_c_constant;
    issue_c_scale <= plan_c_scale;
    issue_c_negate <= plan_c_negate;
    issue_write <= plan_write;
    issue_write_entry <= plan_write_entry;
  end

  // Find the entry writes that land at the end of the plan cycle
  assign plan_result_write = |(plan_match & result_write);
  assign plan_exp_write = |(plan_match & exp_write);
  assign plan_save_write = |(plan_match & save_write);
  assign plan_capture = |(plan_match & capture);

  assign a_forward_result = plan_result_write & (plan_a_source == SOURCE_ENTRY)
                          & (plan_a_entry == writeback_entry[FMA_LATENCY-1]);
  assign b_forward_result = plan_result_write & (plan_b_source == SOURCE_ENTRY)
                          & (plan_b_entry == writeback_entry[FMA_LATENCY-1]);
  // Only an entry source names entry 9, so the exponential forward needs no source test
  // The schedule never reads operand b from the exponential, nor operand c from a result, in the
  // cycle in which that entry is written, so those two forwards do not exist.
  assign a_forward_exp = plan_exp_write & (plan_a_entry == 4'd9);
  assign c_forward_exp = plan_exp_write & (plan_c_entry == 4'd9);

  // Check that no other write meets an entry in the cycle it is staged
  // The range select capture and the window save have no forward path, which is safe only
  // while every op of a context plans later than both.
`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (checking && !scan_en && !reset && !hold_l && plan_valid) begin
      assert (!plan_capture)
        else $error("op %0d plans in the capture cycle of its context", slot_op);
      assert (!(plan_save_write
                && ((plan_a_source == SOURCE_ENTRY && plan_a_entry == spare_entry(newest_order))
                 || (plan_b_source == SOURCE_ENTRY && plan_b_entry == spare_entry(newest_order))
                 || (plan_c_source == SOURCE_ENTRY && plan_c_entry == spare_entry(newest_order)))))
        else $error("op %0d stages the spare entry in the cycle of the window save", slot_op);
      assert (!(plan_result_write && plan_c_source == SOURCE_ENTRY
                && plan_c_entry == writeback_entry[FMA_LATENCY-1]))
        else $error("op %0d stages operand c from the entry that a result writes in that cycle", slot_op);
      assert (!(plan_exp_write && plan_b_entry == 4'd9))
        else $error("op %0d stages operand b from the exponential in its write cycle", slot_op);
    end
  end
`endif

  // Stage the operands in the plan cycle and select them in the issue cycle
  bfu_lane_operand #(.CONTEXTS(CONTEXTS)) u_operand_a (
    .stage_clk(plan_clk),
    .context_select(plan_match),
    .window_read(plan_a_source == SOURCE_WINDOW),
    .entry(plan_a_entry),
    .slot(plan_a_slot),
    .forward_result(a_forward_result),
    .forward_exp(a_forward_exp),
    .context_entries(context_entries),
    .window(window),
    .exp_value(exp_value),
    .source(issue_a_source),
    .constant_word(constant_word(issue_a_constant)),
    .scale(issue_a_scale),
    .negate(issue_a_negate),
    .bypass(result),
    .operand(operand_a)
  );

  bfu_lane_operand #(.CONTEXTS(CONTEXTS)) u_operand_b (
    .stage_clk(plan_clk),
    .context_select(plan_match),
    .window_read(plan_b_source == SOURCE_WINDOW),
    .entry(plan_b_entry),
    .slot(plan_b_slot),
    .forward_result(b_forward_result),
    .forward_exp(1'b0),
    .context_entries(context_entries),
    .window(window),
    .exp_value(exp_value),
    .source(issue_b_source),
    .constant_word(constant_word(issue_b_constant)),
    .scale(issue_b_scale),
    .negate(issue_b_negate),
    .bypass(result),
    .operand(operand_b)
  );

  bfu_lane_operand #(.CONTEXTS(CONTEXTS)) u_operand_c (
    .stage_clk(plan_clk),
    .context_select(plan_match),
    .window_read(plan_c_source == SOURCE_WINDOW),
    .entry(plan_c_entry),
    .slot(plan_c_slot),
    .forward_result(1'b0),
    .forward_exp(c_forward_exp),
    .context_entries(context_entries),
    .window(window),
    .exp_value(exp_value),
    .source(issue_c_source),
    .constant_word(constant_word(issue_c_constant)),
    .scale(issue_c_scale),
    .negate(issue_c_negate),
    .bypass(result),
    .operand(operand_c)
  );

  bfu_clock_gate u_operand_gate (
    .clk(clk),
    .enable((issue_valid | reset) & ~hold_l),
    .scan_en(scan_en),
    .gated_clk(operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    a_q <= operand_a;
    b_q <= operand_b;
    c_q <= operand_c;
  end

  // Run the FMA on every lane cycle
  bfu_clock_gate u_fma_gate (
    .clk(clk),
    .enable(~hold_l),
    .scan_en(scan_en),
    .gated_clk(fma_clk)
  );

  bfu_fma u_fma (
    .clk(fma_clk),
    .a(a_q),
    .b(b_q),
    .c(c_q),
    .result(result)
  );

  // Carry the destination of each op until its result appears
  always_ff @(posedge control_clk) begin
    writeback_entry[0] <= issue_write_entry;
    writeback_context[0] <= context_index(issue_context);
    for (int i = 1; i < FMA_LATENCY; i++) begin
      writeback_entry[i] <= writeback_entry[i - 1];
      writeback_context[i] <= writeback_context[i - 1];
    end
  end

  function automatic logic [2:0] context_index(input logic [CONTEXTS-1:0] select);
    context_index = 3'd0;
    for (int n = 0; n < CONTEXTS; n++) begin
      if (select[n]) begin
        context_index = 3'(n);
      end
    end
  endfunction

endmodule
