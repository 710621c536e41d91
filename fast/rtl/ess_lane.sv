// Shaping lane that walks four interleaved blocks through a four-stage trellis loop.
module ess_lane (
  input  logic          clk,
  input  logic          scan_en,
  input  logic          active,
  input  logic [1889:0] column,
  input  logic          last_step,
  input  logic          load,
  input  logic [111:0]  load_index,
  input  logic [6:0]    load_level,
  output logic [1:0]    label,
  output logic          error
);

  localparam int WIDTH = 112;
  localparam int GROUPS = 27;

  // Carries into bits 0..WIDTH of a + b + carry_in, given g = a & b and p = a ^ b.
  // Han-Carlson prefix, eight levels deep with about half the cells of Kogge-Stone.
  function automatic logic [WIDTH:0] prefix_carries(
    input logic [WIDTH-1:0] g_in,
    input logic [WIDTH-1:0] p_in,
    input logic             carry_in
  );
    logic [WIDTH-1:0] g;
    logic [WIDTH-1:0] p;
    g = g_in;
    p = p_in;
    g[0] = g[0] | (p[0] & carry_in);

    // odd bits take their even neighbour
    for (int j = 1; j < WIDTH; j = j + 2) begin
      g[j] = g[j] | (p[j] & g[j-1]);
      p[j] = p[j] & p[j-1];
    end

    // Kogge-Stone among the odd bits
    for (int span = 2; span < WIDTH; span = span * 2) begin
      for (int j = WIDTH - 1; j >= span; j = j - 2) begin
        g[j] = g[j] | (p[j] & g[j-span]);
        p[j] = p[j] & p[j-span];
      end
    end

    // even bits from the odd bit below
    for (int j = 2; j < WIDTH; j = j + 2) begin
      g[j] = g[j] | (p[j] & g[j-1]);
      p[j] = p[j] & p[j-1];
    end

    return {g, carry_in};
  endfunction

  // Count word to a WIDTH-bit value, with a flag for values of 2^WIDTH and above.
  function automatic logic [WIDTH:0] expand_count(
    input logic [17:0] count
  );
    logic [10:0]      mantissa;
    logic [6:0]       exponent;
    logic [WIDTH-1:0] value;
    logic             over;
    mantissa = count[10:0];
    exponent = count[17:11];
    value = {{(WIDTH-11){1'b0}}, mantissa} << exponent;
    over = 1'b0;
    for (int t = 0; t < 11; t++) begin
      if (exponent >= 7'(WIDTH - t)) begin
        over = over | mantissa[t];
      end
    end
    return {over, value};
  endfunction

  // CLOCK GATES
  logic clk_sel;
  logic clk_exp;
  logic clk_dec;
  logic clk_state;

  ess_clock_gate u_gate_sel (
    .clk         (clk),
    .enable      (active),
    .test_enable (scan_en),
    .gated_clk   (clk_sel)
  );

  ess_clock_gate u_gate_exp (
    .clk         (clk),
    .enable      (active),
    .test_enable (scan_en),
    .gated_clk   (clk_exp)
  );

  ess_clock_gate u_gate_dec (
    .clk         (clk),
    .enable      (active),
    .test_enable (scan_en),
    .gated_clk   (clk_dec)
  );

  ess_clock_gate u_gate_state (
    .clk         (clk),
    .enable      (active),
    .test_enable (scan_en),
    .gated_clk   (clk_state)
  );

  // REGISTERS
  // No reset, because the engine loads every slot before its labels are used.
  logic [17:0]       sel_count0;       // T(n, rho)
  logic [17:0]       sel_count1;       // T(n, rho-1)
  logic [17:0]       sel_count2;       // T(n, rho-3)
  logic [WIDTH-1:0]  sel_index;
  logic [6:0]        sel_level;
  logic              sel_last;

  logic [WIDTH-1:0]  exp_sum1;
  logic [WIDTH-1:0]  exp_sum2;
  logic [WIDTH-1:0]  exp_sum3;
  logic [3:1]        exp_saturated;
  logic [WIDTH-1:0]  exp_index;
  logic [6:0]        exp_level;
  logic              exp_last;

  logic [WIDTH-1:0]  dec_index;
  logic [1:0]        dec_label;
  logic [6:0]        dec_level;
  logic [GROUPS-1:0] dec_group_hot;
  logic [3:0]        dec_offset_hot;
  logic              dec_last;

  logic [WIDTH-1:0]  state_index;
  logic [6:0]        state_level;
  logic [GROUPS-1:0] state_group_hot;   // level / 4
  logic [3:0]        state_offset_hot;  // level % 4

  // S0 SELECT
  // The level is split as rho = 4 * group + offset, and the state holds both parts one-hot, so no decode
  // sits in this stage. One selection by group takes levels 4*group-3 to 4*group+3, and the offset then
  // picks rho, rho-1 and rho-3 out of these seven.
  logic [18*108-1:0] column_padded;
  logic [18*4-1:0]   upper;            // levels 4*group to 4*group+3
  logic [18*3-1:0]   lower;            // levels 4*group-3 to 4*group-1
  logic [18*7-1:0]   window;
  logic [17:0]       pick0;
  logic [17:0]       pick1;
  logic [17:0]       pick2;

  // Group 0 has no lower levels, so levels below zero read as zero.
  always_comb begin
    column_padded = {54'd0, column};
    upper = '0;
    lower = '0;
    for (int g = 0; g < GROUPS; g++) begin
      upper = upper | ({72{state_group_hot[g]}} & column_padded[72*g +: 72]);
    end
    for (int g = 1; g < GROUPS; g++) begin
      lower = lower | ({54{state_group_hot[g]}} & column_padded[72*g-54 +: 54]);
    end
    window = {upper, lower};
  end

  always_comb begin
    pick0 = '0;
    pick1 = '0;
    pick2 = '0;
    for (int k = 0; k < 4; k++) begin
      pick0 = pick0 | ({18{state_offset_hot[k]}} & window[18*(k+3) +: 18]);
      pick1 = pick1 | ({18{state_offset_hot[k]}} & window[18*(k+2) +: 18]);
      pick2 = pick2 | ({18{state_offset_hot[k]}} & window[18*k +: 18]);
    end
  end

  always_ff @(posedge clk_sel) begin
    sel_count0 <= pick0;
    sel_count1 <= pick1;
    sel_count2 <= pick2;
    sel_index <= state_index;
    sel_level <= state_level;
    sel_last <= last_step;
  end

  // S1 EXPAND
  logic [WIDTH:0]   count0;
  logic [WIDTH:0]   count1;
  logic [WIDTH:0]   count2;
  logic [WIDTH-1:0] value0;
  logic [WIDTH-1:0] value1;
  logic [WIDTH-1:0] value2;
  logic [WIDTH:0]   carries2;
  logic [WIDTH-1:0] save_sum;
  logic [WIDTH-1:0] save_carry;
  logic [WIDTH-1:0] shifted_carry;
  logic [WIDTH:0]   carries3;

  always_comb begin
    count0 = expand_count(sel_count0);
    count1 = expand_count(sel_count1);
    count2 = expand_count(sel_count2);
    value0 = count0[WIDTH-1:0];
    value1 = count1[WIDTH-1:0];
    value2 = count2[WIDTH-1:0];
  end

  // P2 = c0 + c1
  always_comb begin
    carries2 = prefix_carries(value0 & value1, value0 ^ value1, 1'b0);
  end

  // P3 = c0 + c1 + c2 through a carry-save row
  always_comb begin
    save_sum = value0 ^ value1 ^ value2;
    save_carry = (value0 & value1) | (value0 & value2) | (value1 & value2);
    shifted_carry = {save_carry[WIDTH-2:0], 1'b0};
    carries3 = prefix_carries(save_sum & shifted_carry, save_sum ^ shifted_carry, 1'b0);
  end

  always_ff @(posedge clk_exp) begin
    exp_sum1 <= value0;
    exp_sum2 <= value0 ^ value1 ^ carries2[WIDTH-1:0];
    exp_sum3 <= save_sum ^ shifted_carry ^ carries3[WIDTH-1:0];
    exp_saturated[1] <= count0[WIDTH];
    exp_saturated[2] <= count0[WIDTH] | count1[WIDTH] | carries2[WIDTH];
    exp_saturated[3] <= count0[WIDTH] | count1[WIDTH] | count2[WIDTH] | save_carry[WIDTH-1] | carries3[WIDTH];
    exp_index <= sel_index;
    exp_level <= sel_level;
    exp_last <= sel_last;
  end

  // S2 DECIDE
  // Each difference index - Pk is index + ~Pk + 1, and its carry out is set when Pk <= index.
  logic [WIDTH:0]   carries_diff1;
  logic [WIDTH:0]   carries_diff2;
  logic [WIDTH:0]   carries_diff3;
  logic [WIDTH-1:0] diff1;
  logic [WIDTH-1:0] diff2;
  logic [WIDTH-1:0] diff3;
  logic [3:1]       fits;
  logic [WIDTH-1:0] next_index;
  logic [1:0]       next_label;

  always_comb begin
    carries_diff1 = prefix_carries(exp_index & ~exp_sum1, exp_index ^ ~exp_sum1, 1'b1);
    carries_diff2 = prefix_carries(exp_index & ~exp_sum2, exp_index ^ ~exp_sum2, 1'b1);
    carries_diff3 = prefix_carries(exp_index & ~exp_sum3, exp_index ^ ~exp_sum3, 1'b1);
    diff1 = exp_index ^ ~exp_sum1 ^ carries_diff1[WIDTH-1:0];
    diff2 = exp_index ^ ~exp_sum2 ^ carries_diff2[WIDTH-1:0];
    diff3 = exp_index ^ ~exp_sum3 ^ carries_diff3[WIDTH-1:0];
    fits[1] = carries_diff1[WIDTH] & ~exp_saturated[1];
    fits[2] = carries_diff2[WIDTH] & ~exp_saturated[2];
    fits[3] = carries_diff3[WIDTH] & ~exp_saturated[3];
  end

  // A saturated sum never fits, because every index is below 2^WIDTH. The sums never decrease, so fits is a
  // thermometer code.
  always_comb begin
    next_label[1] = fits[2];
    next_label[0] = fits[3] | (fits[1] & ~fits[2]);
    next_index = ({WIDTH{~fits[1]}} & exp_index)
               | ({WIDTH{fits[1] & ~fits[2]}} & diff1)
               | ({WIDTH{fits[2] & ~fits[3]}} & diff2)
               | ({WIDTH{fits[3]}} & diff3);
  end

  // The level is decoded here, beside the differences, for the one-hot step in S3.
  logic [GROUPS-1:0] exp_group_hot;
  logic [3:0]        exp_offset_hot;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      exp_group_hot[g] = exp_level[6:2] == 5'(g);
    end
    for (int k = 0; k < 4; k++) begin
      exp_offset_hot[k] = exp_level[1:0] == 2'(k);
    end
  end

  always_ff @(posedge clk_dec) begin
    dec_index <= next_index;
    dec_label <= next_label;
    dec_level <= exp_level;
    dec_group_hot <= exp_group_hot;
    dec_offset_hot <= exp_offset_hot;
    dec_last <= exp_last;
  end

  // S3 STATE
  logic [2:0] level_step;
  logic       under;
  logic [6:0] next_level;

  always_comb begin
    case (dec_label)
      2'd0:    level_step = 3'd0;
      2'd1:    level_step = 3'd1;
      2'd2:    level_step = 3'd3;
      default: level_step = 3'd6;
    endcase
    under = 7'(level_step) > dec_level;
    next_level = under ? 7'd0 : dec_level - 7'(level_step);
  end

  // One-hot level after the step, and of the loaded level. A step of 1, 3 or 6 turns the offset back by
  // 1, 3 or 2 and takes the group down by 0, 1 or 2 with the borrow. A level that would fall below zero
  // becomes zero.
  logic [3:0]        next_offset_hot;
  logic [1:0]        group_step;
  logic [GROUPS-1:0] next_group_hot;
  logic [GROUPS-1:0] load_group_hot;
  logic [3:0]        load_offset_hot;

  always_comb begin
    case (dec_label)
      2'd0: begin
        next_offset_hot = dec_offset_hot;
        group_step = 2'd0;
      end
      2'd1: begin
        next_offset_hot = {dec_offset_hot[0], dec_offset_hot[3:1]};
        group_step = {1'b0, dec_offset_hot[0]};
      end
      2'd2: begin
        next_offset_hot = {dec_offset_hot[2:0], dec_offset_hot[3]};
        group_step = {1'b0, ~dec_offset_hot[3]};
      end
      default: begin
        next_offset_hot = {dec_offset_hot[1:0], dec_offset_hot[3:2]};
        group_step = (dec_offset_hot[0] | dec_offset_hot[1]) ? 2'd2 : 2'd1;
      end
    endcase
    case (group_step)
      2'd0:    next_group_hot = dec_group_hot;
      2'd1:    next_group_hot = dec_group_hot >> 1;
      default: next_group_hot = dec_group_hot >> 2;
    endcase
    if (under) begin
      next_group_hot = GROUPS'(1);
      next_offset_hot = 4'b0001;
    end
    for (int g = 0; g < GROUPS; g++) begin
      load_group_hot[g] = load_level[6:2] == 5'(g);
    end
    for (int k = 0; k < 4; k++) begin
      load_offset_hot[k] = load_level[1:0] == 2'(k);
    end
  end

  always_ff @(posedge clk_state) begin
    if (load) begin
      state_index <= load_index;
      state_level <= load_level;
      state_group_hot <= load_group_hot;
      state_offset_hot <= load_offset_hot;
    end else begin
      state_index <= dec_index;
      state_level <= next_level;
      state_group_hot <= next_group_hot;
      state_offset_hot <= next_offset_hot;
    end
  end

  // OUTPUTS
  // A block that leaves step 63 with a remainder flags the error.
  assign label = dec_label;
  assign error = under | (dec_last & (|dec_index));

endmodule
