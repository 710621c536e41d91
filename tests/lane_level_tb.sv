`timescale 1ps / 100fs

module lane_level_tb;

  localparam realtime HALF_PERIOD = 444.4ps;
  localparam int LEVELS = 105;
  localparam int CYCLES = 1500;
  localparam int REPORT_LIMIT = 20;

  // PORTS
  logic          clk = 1'b0;
  logic          scan_en = 1'b0;
  logic          active = 1'b0;
  logic [1889:0] column = '0;
  logic          last_step = 1'b0;
  logic          load = 1'b0;
  logic [111:0]  load_index = '0;
  logic [6:0]    load_level = '0;
  logic [1:0]    label;
  logic          error;

  ess_lane dut (.*);

  initial begin
    forever begin
      #HALF_PERIOD clk = 1'b1;
      #HALF_PERIOD clk = 1'b0;
    end
  end

  // RANDOM SOURCE
  int seed_value = 1;
  int seed;

  function automatic int unsigned draw(input int unsigned range);
    return $unsigned($random(seed)) % range;
  endfunction

  function automatic logic [111:0] random_index();
    logic [111:0] value;
    int width;
    for (int k = 0; k < 4; k++) begin
      value[28*k +: 28] = $random(seed);
    end
    width = 1 + draw(112);
    return value & ((112'd1 << width) - 1);
  endfunction

  // Zero, small and saturated counts are mixed in so that every label, and so every step, is taken often.
  function automatic logic [17:0] random_count();
    logic [10:0] mantissa;
    mantissa = $random(seed);
    case (draw(5))
      0:       return '0;
      1:       return {7'(draw(4)), mantissa};
      2:       return {7'(113 + draw(15)), mantissa | 11'd1};
      default: return 18'($random(seed));
    endcase
  endfunction

  function automatic logic [1889:0] random_column();
    logic [1889:0] value;
    for (int level = 0; level < LEVELS; level++) begin
      value[18*level +: 18] = random_count();
    end
    return value;
  endfunction

  // EXPECTED VALUES
  function automatic logic [17:0] count_at(input logic [1889:0] data, input int level);
    return (level < 0 || level >= LEVELS) ? 18'd0 : data[18*level +: 18];
  endfunction

  function automatic int step_of(input logic [1:0] step_label);
    case (step_label)
      2'd0:    return 0;
      2'd1:    return 1;
      2'd2:    return 3;
      default: return 6;
    endcase
  endfunction

  // Reference levels of the four registers, each with a flag set once the register holds a loaded block.
  int            expect_state, expect_sel, expect_exp, expect_dec;
  bit            known_state, known_sel, known_exp, known_dec;
  logic [1889:0] column_at_sel = '0;
  logic [1:0]    label_before = 'x;

  int cycle = 0;
  int failures = 0;

  task automatic fail(input string message);
    failures++;
    if (failures <= REPORT_LIMIT) begin
      $display("FAIL check_lane_level: %s (cycle %0d)", message, cycle);
    end
  endtask

  // ONE-HOT CHECK
  task automatic check_one_hot(input string stage, input logic [6:0] level,
                               input logic [26:0] group_hot, input logic [3:0] offset_hot);
    logic [26:0] group_decode;
    logic [3:0]  offset_decode;
    group_decode = 27'd1 << level[6:2];
    offset_decode = 4'd1 << level[1:0];

    if ($isunknown(level) || $isunknown(group_hot) || $isunknown(offset_hot)) begin
      fail($sformatf("%s_level %b, %s_group_hot 0x%h or %s_offset_hot %b unknown",
                     stage, level, stage, group_hot, stage, offset_hot));
      return;
    end
    if (level >= LEVELS) begin
      fail($sformatf("%s_level %0d above level 104", stage, level));
    end
    if (!$onehot(group_hot)) begin
      fail($sformatf("%s_group_hot 0x%h has %0d bits set", stage, group_hot, $countones(group_hot)));
    end
    if (!$onehot(offset_hot)) begin
      fail($sformatf("%s_offset_hot %b has %0d bits set", stage, offset_hot, $countones(offset_hot)));
    end
    if (group_hot !== group_decode) begin
      fail($sformatf("%s_group_hot 0x%h is not the decode 0x%h of %s_level %0d",
                     stage, group_hot, group_decode, stage, level));
    end
    if (offset_hot !== offset_decode) begin
      fail($sformatf("%s_offset_hot %b is not the decode %b of %s_level %0d",
                     stage, offset_hot, offset_decode, stage, level));
    end
  endtask

  task automatic check_level(input string stage, input logic [6:0] level, input int expected);
    if (level !== 7'(expected)) begin
      fail($sformatf("%s_level is %0d, expected %0d", stage, level, expected));
    end
  endtask

  // SELECT CHECK
  int select_seen [LEVELS];

  task automatic check_select();
    int level;
    logic [17:0] count0, count1, count2;
    if ($isunknown(dut.sel_level)) begin
      fail("sel_level unknown");
      return;
    end
    level = dut.sel_level;
    count0 = count_at(column_at_sel, level);
    count1 = count_at(column_at_sel, level - 1);
    count2 = count_at(column_at_sel, level - 3);
    if (dut.sel_count0 !== count0) begin
      fail($sformatf("sel_count0 0x%h at level %0d, column gives 0x%h", dut.sel_count0, level, count0));
    end
    if (dut.sel_count1 !== count1) begin
      fail($sformatf("sel_count1 0x%h at level %0d, column gives 0x%h", dut.sel_count1, level, count1));
    end
    if (dut.sel_count2 !== count2) begin
      fail($sformatf("sel_count2 0x%h at level %0d, column gives 0x%h", dut.sel_count2, level, count2));
    end
    if (level < LEVELS) begin
      select_seen[level]++;
    end
  endtask

  // COVERAGE
  int loads_at [LEVELS];
  int steps_at [LEVELS][4];
  int underflows [6];
  int pairs = 0;

  // STIMULUS
  // Inputs change on the falling edge. The reference first follows the rising edge before it, with the
  // inputs and the label that edge took, and the registers are then checked against it.
  int sweep = 0;
  int burst = 4;
  int idle = 0;
  int rest = 0;

  always @(negedge clk) begin
    cycle++;

    // reference after the edge
    if (active) begin
      int decided;
      bit decided_known;
      decided = expect_dec;
      decided_known = known_dec && !$isunknown(label_before);
      column_at_sel = column;

      expect_dec = expect_exp;
      known_dec = known_exp;
      expect_exp = expect_sel;
      known_exp = known_sel;
      expect_sel = expect_state;
      known_sel = known_state;
      if (load) begin
        expect_state = load_level;
        known_state = 1'b1;
        loads_at[load_level]++;
      end else begin
        expect_state = step_of(label_before) > decided ? 0 : decided - step_of(label_before);
        known_state = decided_known;
        if (decided_known) begin
          steps_at[decided][label_before]++;
          if (step_of(label_before) > decided) begin
            underflows[decided]++;
          end
        end
      end
    end

    // registers after the edge
    if (known_state) begin
      check_level("state", dut.state_level, expect_state);
      check_one_hot("state", dut.state_level, dut.state_group_hot, dut.state_offset_hot);
    end
    if (known_sel) begin
      check_level("sel", dut.sel_level, expect_sel);
      check_select();
    end
    if (known_exp) begin
      check_level("exp", dut.exp_level, expect_exp);
    end
    if (known_dec) begin
      check_level("dec", dut.dec_level, expect_dec);
      check_one_hot("dec", dut.dec_level, dut.dec_group_hot, dut.dec_offset_hot);
      if ($isunknown(label)) begin
        fail("label unknown");
      end
    end

    label_before = label;
    drive();
  end

  task automatic drive();
    if (idle > 0) begin
      idle--;
      active = 1'b0;
    end else if (draw(40) == 0) begin
      idle = 1 + draw(8);
      active = 1'b0;
    end else begin
      active = 1'b1;
    end

    // A burst of loads is followed by four steps half the time, and always while the sweep runs, so that every
    // block it loaded takes a step.
    if (burst == 0 && rest == 0 && draw((sweep < LEVELS || (cycle / 250) % 2 == 1) ? 6 : 40) == 0) begin
      burst = draw(3) == 0 ? 1 + draw(4) : 4;
    end
    load = burst > 0;
    if (active) begin
      if (burst > 0) begin
        burst--;
        if (burst == 0 && (sweep < LEVELS || draw(2) == 0)) begin
          rest = 4;
        end
      end else if (rest > 0) begin
        rest--;
      end
    end
    if (sweep < LEVELS) begin
      load_level = 7'(sweep);
    end else begin
      load_level = 7'(draw(2) == 0 ? draw(9) : draw(LEVELS));
    end
    if (load && active) begin
      sweep++;
    end
    load_index = random_index();
    last_step = draw(16) == 0;
    if (draw(3) == 0) begin
      column = random_column();
    end
  endtask

  // RESULT
  initial begin
    void'($value$plusargs("seed=%d", seed_value));
    seed = seed_value;

    repeat (CYCLES) @(negedge clk);
    #1;

    for (int level = 0; level < LEVELS; level++) begin
      if (loads_at[level] == 0) begin
        fail($sformatf("level %0d never loaded", level));
      end
      if (select_seen[level] == 0) begin
        fail($sformatf("no select checked at level %0d", level));
      end
    end
    for (int step_label = 0; step_label < 4; step_label++) begin
      int taken;
      taken = 0;
      for (int level = 0; level < LEVELS; level++) begin
        taken += steps_at[level][step_label];
      end
      if (taken == 0) begin
        fail($sformatf("label %0d never stepped", step_label));
      end
    end
    for (int level = 0; level < LEVELS; level++) begin
      for (int step_label = 0; step_label < 4; step_label++) begin
        pairs += steps_at[level][step_label] != 0;
      end
    end
    $display("check_lane_level: %0d loads, %0d of %0d level and label pairs stepped, underflows %0d %0d %0d %0d %0d %0d",
             sweep, pairs, 4 * LEVELS, underflows[0], underflows[1], underflows[2], underflows[3],
             underflows[4], underflows[5]);

    // every offset and label in the one-hot step, clear of underflow
    for (int offset = 0; offset < 4; offset++) begin
      for (int step_label = 0; step_label < 4; step_label++) begin
        int taken;
        taken = 0;
        for (int level = 8 + offset; level < LEVELS; level += 4) begin
          taken += steps_at[level][step_label];
        end
        if (taken == 0) begin
          fail($sformatf("label %0d never stepped from offset %0d", step_label, offset));
        end
      end
    end
    for (int level = 0; level < LEVELS; level++) begin
      if (steps_at[level][0] + steps_at[level][1] + steps_at[level][2] + steps_at[level][3] == 0) begin
        fail($sformatf("no step from level %0d", level));
      end
    end

    // Only label 3 can underflow. Label 1 would need level 0 and label 2 a level below 3, where the count
    // that tells them apart from the label below reads zero, so neither is decided there.
    for (int level = 0; level < 6; level++) begin
      if (underflows[level] == 0) begin
        fail($sformatf("no step from level %0d underflowed to level 0", level));
      end
    end

    if (failures == 0) begin
      $display("PASS check_lane_level: %0d cycles, seed %0d", CYCLES, seed_value);
    end else begin
      $display("FAIL check_lane_level: %0d mismatches in %0d cycles, seed %0d", failures, CYCLES, seed_value);
    end
    $finish;
  end

endmodule
