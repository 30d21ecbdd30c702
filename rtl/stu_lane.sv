// One lane: two exact BF16 products added into four interleaved FP32 accumulators.
module stu_lane (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             slot_valid,
  input  logic [1:0]       slot_index,
  input  logic             slot_first,
  input  logic [35:0]      slot_row,
  input  logic [63:0]      act_group,
  input  logic [3:0]       drain_clear,
  output logic [3:0][31:0] acc_data,
  output logic [3:0]       acc_holds
);

  // VALID PIPELINE
  logic l1_valid;
  logic l2_valid;
  logic a1_valid;
  logic a2_valid;
  logic a3_valid;

  always_ff @(posedge clk) begin
    l1_valid <= slot_valid & ~rst;
    l2_valid <= l1_valid & ~rst;
    a1_valid <= l2_valid & ~rst;
    a2_valid <= a1_valid & ~rst;
    a3_valid <= a2_valid & ~rst;
  end

  // STAGE CLOCK GATES
  logic l1_clock;
  logic l2_clock;
  logic a1_clock;
  logic a2_clock;
  logic a3_clock;

  stu_clock_gate u_l1_gate (
    .clk         (clk),
    .enable      (slot_valid),
    .test_enable (scan_en),
    .gated_clock (l1_clock)
  );

  stu_clock_gate u_l2_gate (
    .clk         (clk),
    .enable      (l1_valid),
    .test_enable (scan_en),
    .gated_clock (l2_clock)
  );

  stu_clock_gate u_a1_gate (
    .clk         (clk),
    .enable      (l2_valid),
    .test_enable (scan_en),
    .gated_clock (a1_clock)
  );

  stu_clock_gate u_a2_gate (
    .clk         (clk),
    .enable      (a1_valid),
    .test_enable (scan_en),
    .gated_clock (a2_clock)
  );

  stu_clock_gate u_a3_gate (
    .clk         (clk),
    .enable      (a2_valid),
    .test_enable (scan_en),
    .gated_clock (a3_clock)
  );

  // L1: OPERAND SELECT, CLASSIFY, PARTIAL PRODUCTS
  logic [1:0][11:0] product_low;
  logic [1:0][11:0] product_high;
  logic [1:0][8:0]  exponent_sum;
  logic [1:0]       product_sign;
  logic [1:0]       product_zero;
  logic [1:0]       product_nan;
  logic [1:0]       product_inf;

  for (genvar n = 0; n < 2; n++) begin : operand
    logic [15:0] weight;
    logic [1:0]  position;
    logic [15:0] activation;
    logic        weight_zero;
    logic        weight_inf;
    logic        weight_nan;
    logic        activation_zero;
    logic        activation_inf;
    logic        activation_nan;
    logic [7:0]  weight_significand;
    logic [7:0]  activation_significand;

    assign weight = slot_row[16*n +: 16];
    assign position = slot_row[32 + 2*n +: 2];
    assign activation = act_group[16*position +: 16];

    // subnormals read as zero of the same sign
    assign weight_zero = weight[14:7] == 8'h00;
    assign weight_inf = weight[14:7] == 8'hFF && weight[6:0] == 7'h00;
    assign weight_nan = weight[14:7] == 8'hFF && weight[6:0] != 7'h00;
    assign activation_zero = activation[14:7] == 8'h00;
    assign activation_inf = activation[14:7] == 8'hFF && activation[6:0] == 7'h00;
    assign activation_nan = activation[14:7] == 8'hFF && activation[6:0] != 7'h00;

    assign weight_significand = weight_zero ? 8'h00 : {1'b1, weight[6:0]};
    assign activation_significand = activation_zero ? 8'h00 : {1'b1, activation[6:0]};

    assign product_low[n] = weight_significand * {8'h00, activation_significand[3:0]};
    assign product_high[n] = weight_significand * {8'h00, activation_significand[7:4]};
    assign exponent_sum[n] = {1'b0, weight[14:7]} + {1'b0, activation[14:7]};
    assign product_sign[n] = weight[15] ^ activation[15];
    assign product_zero[n] = weight_zero | activation_zero;
    assign product_nan[n] = weight_nan | activation_nan | (weight_inf & activation_zero) | (weight_zero & activation_inf);
    assign product_inf[n] = weight_inf | activation_inf;
  end

  logic [1:0][11:0] l1_low;
  logic [1:0][11:0] l1_high;
  logic [1:0][8:0]  l1_exponent_sum;
  logic [1:0]       l1_sign;
  logic [1:0]       l1_zero;
  logic [1:0]       l1_exponent_zero;   // copy for the exponent masks, to keep l1_zero under 20 sinks
  logic             l1_nan;
  logic             l1_pos_inf;
  logic             l1_neg_inf;
  logic [1:0]       l1_index;
  logic             l1_first;

  always_ff @(posedge l1_clock) begin
    l1_low <= product_low;
    l1_high <= product_high;
    l1_exponent_sum <= exponent_sum;
    l1_sign <= product_sign;
    l1_zero <= product_zero;
    l1_exponent_zero <= product_zero;
    l1_nan <= |product_nan;
    l1_pos_inf <= |(product_inf & ~product_sign);
    l1_neg_inf <= |(product_inf & product_sign);
    l1_index <= slot_index;
    l1_first <= slot_first;
  end

  // L2: PRODUCTS, EXPONENTS, ORDER
  logic [1:0][15:0] product;
  logic [1:0][15:0] significand;
  logic [1:0][8:0]  exponent;
  logic             swap;

  // an exponent is the position of the leading one plus 256, and 0 for a zero product
  for (genvar n = 0; n < 2; n++) begin : multiply
    assign product[n] = {4'h0, l1_low[n]} + {l1_high[n], 4'h0};
    assign significand[n] = product[n][15] ? product[n] : {product[n][14:0], 1'b0};
    assign exponent[n] = l1_exponent_zero[n] ? 9'd0 : l1_exponent_sum[n] + {7'd0, 1'b1, product[n][15]};
  end

  assign swap = exponent[1] > exponent[0];

  logic [15:0] l2_major_significand;
  logic [8:0]  l2_major_exponent;
  logic        l2_major_sign;
  logic        l2_major_zero;
  logic [15:0] l2_minor_significand;
  logic [8:0]  l2_minor_exponent;
  logic        l2_minor_sign;
  logic        l2_minor_zero;
  logic        l2_negative_zeros;
  logic        l2_nan;
  logic        l2_pos_inf;
  logic        l2_neg_inf;
  logic [1:0]  l2_index;
  logic        l2_first;

  always_ff @(posedge l2_clock) begin
    l2_major_significand <= swap ? significand[1] : significand[0];
    l2_major_exponent <= swap ? exponent[1] : exponent[0];
    l2_major_sign <= swap ? l1_sign[1] : l1_sign[0];
    l2_major_zero <= swap ? l1_zero[1] : l1_zero[0];
    l2_minor_significand <= swap ? significand[0] : significand[1];
    l2_minor_exponent <= swap ? exponent[0] : exponent[1];
    l2_minor_sign <= swap ? l1_sign[0] : l1_sign[1];
    l2_minor_zero <= swap ? l1_zero[0] : l1_zero[1];
    l2_negative_zeros <= &(l1_zero & l1_sign);
    l2_nan <= l1_nan;
    l2_pos_inf <= l1_pos_inf;
    l2_neg_inf <= l1_neg_inf;
    l2_index <= l1_index;
    l2_first <= l1_first;
  end

  // A1: ACCUMULATOR READ
  logic [3:0]  acc_read_enable;
  logic [31:0] acc_word;

  always_comb begin
    acc_word = 32'h0000_0000;
    for (int k = 0; k < 4; k++) begin
      acc_read_enable[k] = l2_index == k[1:0] && !l2_first && acc_holds[k];
      acc_word = acc_word | (acc_data[k] & {32{acc_read_enable[k]}});
    end
  end

  logic        acc_sign;
  logic        acc_zero;
  logic        acc_inf;
  logic        acc_nan;
  logic [23:0] acc_significand;
  logic [8:0]  acc_exponent;

  assign acc_sign = acc_word[31];
  assign acc_zero = acc_word[30:23] == 8'h00;
  assign acc_inf = acc_word[30:23] == 8'hFF && acc_word[22:0] == 23'h0;
  assign acc_nan = acc_word[30:23] == 8'hFF && acc_word[22:0] != 23'h0;
  assign acc_significand = {~acc_zero, acc_word[22:0]};
  assign acc_exponent = acc_zero ? 9'd0 : {1'b0, acc_word[30:23]} + 9'd129;

  // A1: SPECIAL VALUES
  logic pos_inf;
  logic neg_inf;
  logic result_nan;
  logic result_inf;

  assign pos_inf = l2_pos_inf | (acc_inf & ~acc_sign);
  assign neg_inf = l2_neg_inf | (acc_inf & acc_sign);
  assign result_nan = l2_nan | acc_nan | (pos_inf & neg_inf);
  assign result_inf = pos_inf | neg_inf;

  // A1: EXPONENT COMPARE
  logic [9:0] acc_minus_major;
  logic [8:0] major_minus_acc;
  logic [8:0] acc_minus_minor;
  logic [8:0] major_minus_minor;
  logic       acc_leads;

  // the major product never has a smaller exponent than the minor one
  assign acc_minus_major = {1'b0, acc_exponent} - {1'b0, l2_major_exponent};
  assign major_minus_acc = l2_major_exponent - acc_exponent;
  assign acc_minus_minor = acc_exponent - l2_minor_exponent;
  assign major_minus_minor = l2_major_exponent - l2_minor_exponent;
  assign acc_leads = ~acc_minus_major[9];

  // A1: EXACT PAIR CANCELLATION
  // Two operands that are exact negatives leave the third alone, which may lie far below the window.
  logic acc_major_cancel;
  logic acc_minor_cancel;
  logic product_cancel;
  logic only_acc;
  logic only_major;
  logic only_minor;
  logic use_acc;
  logic use_major;
  logic use_minor;

  assign acc_major_cancel = !acc_zero && !l2_major_zero && acc_exponent == l2_major_exponent
                            && acc_significand == {l2_major_significand, 8'h00} && acc_sign != l2_major_sign;
  assign acc_minor_cancel = !acc_zero && !l2_minor_zero && acc_exponent == l2_minor_exponent
                            && acc_significand == {l2_minor_significand, 8'h00} && acc_sign != l2_minor_sign;
  assign product_cancel = !l2_major_zero && !l2_minor_zero && l2_major_exponent == l2_minor_exponent
                          && l2_major_significand == l2_minor_significand && l2_major_sign != l2_minor_sign;

  assign only_acc = product_cancel;
  assign only_minor = !product_cancel && acc_major_cancel;
  assign only_major = !product_cancel && !acc_major_cancel && acc_minor_cancel;
  assign use_acc = !acc_zero && !only_major && !only_minor;
  assign use_major = !l2_major_zero && !only_acc && !only_minor;
  assign use_minor = !l2_minor_zero && !only_acc && !only_major;

  // A1: SHIFT AMOUNTS
  logic [8:0] acc_distance;
  logic [8:0] major_distance;
  logic [8:0] minor_distance;
  logic [5:0] acc_shift;
  logic [5:0] major_shift;
  logic [5:0] minor_shift;
  logic [8:0] reference_exponent;

  always_comb begin
    if (acc_leads) begin
      reference_exponent = acc_exponent;
      acc_distance = 9'd0;
      major_distance = acc_minus_major[8:0];
      minor_distance = acc_minus_minor;
    end else begin
      reference_exponent = l2_major_exponent;
      acc_distance = major_minus_acc;
      major_distance = 9'd0;
      minor_distance = major_minus_minor;
    end
    if (only_acc) begin
      reference_exponent = acc_exponent;
      acc_distance = 9'd0;
    end
    if (only_major) begin
      reference_exponent = l2_major_exponent;
      major_distance = 9'd0;
    end
    if (only_minor) begin
      reference_exponent = l2_minor_exponent;
      minor_distance = 9'd0;
    end
  end

  // distances of 64 and more shift everything out, like 63
  assign acc_shift = acc_distance[8:6] != 3'd0 ? 6'd63 : acc_distance[5:0];
  assign major_shift = major_distance[8:6] != 3'd0 ? 6'd63 : major_distance[5:0];
  assign minor_shift = minor_distance[8:6] != 3'd0 ? 6'd63 : minor_distance[5:0];

  // A1: JAM BITS
  // An operand leaves bits below the window when its shift exceeds its trailing zeros plus 27 (accumulator) or 35 (product).
  // The major product needs none: once it is cut, both products lie so far below the accumulator that the sum rounds to the accumulator.
  logic [4:0] acc_trailing;
  logic [3:0] minor_trailing;
  logic       acc_jam;
  logic       minor_jam;

  always_comb begin
    acc_trailing = 5'd23;
    for (int bit_index = 22; bit_index >= 0; bit_index--) begin
      if (acc_significand[bit_index]) begin
        acc_trailing = bit_index[4:0];
      end
    end
    minor_trailing = 4'd15;
    for (int bit_index = 14; bit_index >= 0; bit_index--) begin
      if (l2_minor_significand[bit_index]) begin
        minor_trailing = bit_index[3:0];
      end
    end
  end

  assign acc_jam = use_acc && acc_shift > {1'b0, acc_trailing} + 6'd27;
  assign minor_jam = use_minor && minor_shift > {2'b00, minor_trailing} + 6'd35;

  // A1: SIGNS
  // With two or more negative operands every sign is flipped, so at most one operand is subtracted.
  logic flip;

  assign flip = (use_acc & acc_sign & use_major & l2_major_sign)
              | (use_acc & acc_sign & use_minor & l2_minor_sign)
              | (use_major & l2_major_sign & use_minor & l2_minor_sign);

  logic       acc_subtract;
  logic       major_subtract;
  logic       minor_subtract;
  logic [1:0] subtract_code;      // 0 none, 1 accumulator, 2 major, 3 minor

  assign acc_subtract = use_acc & (acc_sign ^ flip);
  assign major_subtract = use_major & (l2_major_sign ^ flip);
  assign minor_subtract = use_minor & (l2_minor_sign ^ flip);
  assign subtract_code = {major_subtract | minor_subtract, acc_subtract | minor_subtract};

  // A1: ALIGNER CONTROL COPIES
  // The shift amounts and the subtract code steer every place of the 55-bit window, which would put about 75
  // pins on one register. Each is held in COPIES registers instead, and copy c steers window bits SLICE*c to
  // SLICE*c + SLICE - 1.
  localparam int COPIES = 4;
  localparam int SLICE = 14;

  logic [23:0]            a1_acc_significand;
  logic [15:0]            a1_major_significand;
  logic [15:0]            a1_minor_significand;
  logic [COPIES-1:0][5:0] a1_acc_shift_copy;
  logic [COPIES-1:0][5:0] a1_major_shift_copy;
  logic [COPIES-1:0][5:0] a1_minor_shift_copy;
  logic [COPIES-1:0][1:0] a1_subtract_copy;
  logic                   a1_acc_jam;
  logic                   a1_minor_jam;
  logic                   a1_flip;
  logic [8:0]             a1_exponent;
  logic                   a1_negative_zeros;
  logic                   a1_nan;
  logic                   a1_inf;
  logic                   a1_inf_sign;
  logic [1:0]             a1_index;

  always_ff @(posedge a1_clock) begin
    a1_acc_significand <= acc_significand & {24{use_acc}};
    a1_major_significand <= l2_major_significand & {16{use_major}};
    a1_minor_significand <= l2_minor_significand & {16{use_minor}};
    a1_acc_shift_copy <= {COPIES{acc_shift}};
    a1_major_shift_copy <= {COPIES{major_shift}};
    a1_minor_shift_copy <= {COPIES{minor_shift}};
    a1_subtract_copy <= {COPIES{subtract_code}};
    a1_acc_jam <= acc_jam;
    a1_minor_jam <= minor_jam;
    a1_flip <= flip;
    a1_exponent <= reference_exponent;
    a1_negative_zeros <= l2_negative_zeros & acc_zero & acc_sign;
    a1_nan <= result_nan;
    a1_inf <= result_inf;
    a1_inf_sign <= neg_inf;
    a1_index <= l2_index;
  end

  // A2: ALIGNER CONTROL
  // Each copy is decoded for its own slice, two shift bits at a time, into the one-hot selects of three 4:1
  // shift levels, and its subtract code into one inversion per operand. A copy's registers then drive only
  // its own decoders.
  function automatic logic [2:0][3:0] decode(input logic [5:0] shift);
    logic [2:0][3:0] select;
    for (int level = 0; level < 3; level++) begin
      for (int value = 0; value < 4; value++) begin
        select[level][value] = shift[2*level +: 2] == 2'(value);
      end
    end
    return select;
  endfunction

  logic [COPIES-1:0][2:0][3:0] acc_select;
  logic [COPIES-1:0][2:0][3:0] major_select;
  logic [COPIES-1:0][2:0][3:0] minor_select;
  logic [COPIES-1:0]           acc_invert;
  logic [COPIES-1:0]           major_invert;
  logic [COPIES-1:0]           minor_invert;

  for (genvar c = 0; c < COPIES; c++) begin : copy
    assign acc_select[c] = decode(a1_acc_shift_copy[c]);
    assign major_select[c] = decode(a1_major_shift_copy[c]);
    assign minor_select[c] = decode(a1_minor_shift_copy[c]);
    assign acc_invert[c] = a1_subtract_copy[c] == 2'd1;
    assign major_invert[c] = a1_subtract_copy[c] == 2'd2;
    assign minor_invert[c] = a1_subtract_copy[c] == 2'd3;
  end

  // A2: ALIGN
  // Window bit 51 is the place of the reference exponent, bits 53 and 52 take carries and bit 0 is the jam bit.
  // Field bit p is window bit p + 1, and it takes its selects from the copy of that window bit.
  function automatic logic [50:0] align(input logic [50:0] unaligned, input logic [COPIES-1:0][2:0][3:0] select);
    logic [50:0] shifted;
    logic [50:0] level_input;
    int          source;
    shifted = unaligned;
    for (int level = 0; level < 3; level++) begin
      level_input = shifted;
      for (int place = 0; place < 51; place++) begin
        shifted[place] = 1'b0;
        for (int value = 0; value < 4; value++) begin
          source = place + (value << (2 * level));
          if (source < 51) begin
            shifted[place] = shifted[place] | (select[(place + 1) / SLICE][level][value] & level_input[source]);
          end
        end
      end
    end
    return shifted;
  endfunction

  function automatic logic [54:0] spread(input logic [COPIES-1:0] invert);
    logic [54:0] window;
    for (int place = 0; place < 55; place++) begin
      window[place] = invert[place / SLICE];
    end
    return window;
  endfunction

  logic [50:0] acc_field;
  logic [50:0] major_field;
  logic [50:0] minor_field;
  logic [54:0] acc_term;
  logic [54:0] major_term;
  logic [54:0] minor_term;

  assign acc_field = align({a1_acc_significand, 27'h0}, acc_select);
  assign major_field = align({a1_major_significand, 35'h0}, major_select);
  assign minor_field = align({a1_minor_significand, 35'h0}, minor_select);

  assign acc_term = {3'b000, acc_field, a1_acc_jam} ^ spread(acc_invert);
  assign major_term = {3'b000, major_field, 1'b0} ^ spread(major_invert);
  assign minor_term = {3'b000, minor_field, a1_minor_jam} ^ spread(minor_invert);

  // A2: COMPRESS AND ADD
  logic [54:0] partial_sum;
  logic [54:0] partial_carry;
  logic        carry_in;
  logic [53:0] sum_plain;
  logic [54:0] sum_total;
  logic        sum_negative;
  logic [53:0] magnitude;

  assign partial_sum = acc_term ^ major_term ^ minor_term;
  assign partial_carry = {(acc_term[53:0] & major_term[53:0]) | (acc_term[53:0] & minor_term[53:0]) | (major_term[53:0] & minor_term[53:0]), 1'b0};
  assign carry_in = a1_subtract_copy[0] != 2'd0;

  // the negated total is the complement of the sum without carry in, so both sums are formed side by side
  assign sum_plain = partial_sum[53:0] + partial_carry[53:0];
  assign sum_total = partial_sum + partial_carry + {54'h0, carry_in};
  assign sum_negative = sum_total[54];
  assign magnitude = sum_negative ? ~sum_plain : sum_total[53:0];

  logic [53:0] a2_magnitude;
  logic        a2_sign;
  logic [8:0]  a2_exponent;
  logic        a2_negative_zeros;
  logic        a2_nan;
  logic        a2_inf;
  logic        a2_inf_sign;
  logic [1:0]  a2_index;

  always_ff @(posedge a2_clock) begin
    a2_magnitude <= magnitude;
    a2_sign <= a1_flip ^ sum_negative;
    a2_exponent <= a1_exponent;
    a2_negative_zeros <= a1_negative_zeros;
    a2_nan <= a1_nan;
    a2_inf <= a1_inf;
    a2_inf_sign <= a1_inf_sign;
    a2_index <= a1_index;
  end

  // A3: LEADING ZEROS AND COARSE NORMALIZE
  // A3 shifts by the multiple of four in the leading-zero count, which leaves the leading one in bits 53
  // to 50, and A4 shifts by the rest. The rounding decision then falls in A4.
  logic [5:0]  leading_zeros;
  logic [52:0] coarse;            // bit 53 is never needed

  always_comb begin
    leading_zeros = 6'd54;
    for (int bit_index = 0; bit_index < 54; bit_index++) begin
      if (a2_magnitude[bit_index]) begin
        leading_zeros = 6'(53 - bit_index);
      end
    end
  end

  assign coarse = 53'(a2_magnitude << {leading_zeros[5:2], 2'b00});

  // A3: EXPONENT LIMITS
  // The result's leading one lies at a2_exponent + 2 - leading_zeros (biased by 256). Overflow and flush
  // compare the leading-zero count with limits that depend on a2_exponent alone and form while it settles.
  logic [7:0] field_base;
  logic [5:0] overflow_limit;
  logic [5:0] overflow_carry_limit;
  logic [5:0] tiny_limit;
  logic [5:0] tiny_carry_limit;

  function automatic logic [5:0] count_limit(input logic [9:0] difference);
    if (difference[9]) begin
      return 6'd0;
    end
    if (difference[8:6] != 3'd0) begin
      return 6'd63;
    end
    return difference[5:0];
  endfunction

  assign field_base = 8'(a2_exponent - 9'd127);
  assign overflow_limit = count_limit({1'b0, a2_exponent} - 10'd381);
  assign overflow_carry_limit = count_limit({1'b0, a2_exponent} - 10'd380);
  assign tiny_limit = count_limit({1'b0, a2_exponent} - 10'd127);
  assign tiny_carry_limit = count_limit({1'b0, a2_exponent} - 10'd126);

  logic [26:0] a3_coarse;         // coarse bits 52 to 26
  logic        a3_coarse_sticky;  // any of coarse bits 25 to 0
  logic [1:0]  a3_fine_shift;
  logic        a3_zero;
  logic [7:0]  a3_field;
  logic [7:0]  a3_field_carry;
  logic        a3_overflow;
  logic        a3_overflow_carry;
  logic        a3_tiny;
  logic        a3_tiny_carry;
  logic        a3_sign;
  logic        a3_negative_zeros;
  logic        a3_nan;
  logic        a3_inf;
  logic        a3_inf_sign;
  logic [1:0]  a3_index;

  // both exponent outcomes are prepared because the rounding carry is known only in A4
  always_ff @(posedge a3_clock) begin
    a3_coarse <= coarse[52:26];
    a3_coarse_sticky <= coarse[25:0] != 26'h0;
    a3_fine_shift <= leading_zeros[1:0];
    a3_zero <= a2_magnitude == 54'h0;
    a3_field <= field_base - {2'b00, leading_zeros};
    a3_field_carry <= field_base + 8'd1 - {2'b00, leading_zeros};
    a3_overflow <= leading_zeros < overflow_limit;
    a3_overflow_carry <= leading_zeros < overflow_carry_limit;
    a3_tiny <= leading_zeros >= tiny_limit;
    a3_tiny_carry <= leading_zeros >= tiny_carry_limit;
    a3_sign <= a2_sign;
    a3_negative_zeros <= a2_negative_zeros;
    a3_nan <= a2_nan;
    a3_inf <= a2_inf;
    a3_inf_sign <= a2_inf_sign;
    a3_index <= a2_index;
  end

  // A4: FINE NORMALIZE
  // Bit m of normalized is bit m + 26 of the fully normalized magnitude. Its leading one, bit 53, is
  // implied and never stored.
  logic [3:0]  fine_select;
  logic [26:0] normalized;
  logic [22:0] kept;
  logic        guard;
  logic        sticky;

  always_comb begin
    for (int value = 0; value < 4; value++) begin
      fine_select[value] = a3_fine_shift == 2'(value);
    end
    normalized = 27'h0;
    for (int value = 0; value < 4; value++) begin
      normalized = normalized | ((a3_coarse << value) & {27{fine_select[value]}});
    end
  end

  assign kept = normalized[26:4];
  assign guard = normalized[3];
  assign sticky = a3_coarse_sticky | (normalized[2:0] != 3'h0);

  // A4: ROUND AND PACK
  logic        round_up;
  logic        round_carry;
  logic [22:0] fraction;
  logic [7:0]  field;
  logic        overflow;
  logic        tiny;
  logic [31:0] result;

  assign round_up = guard & (sticky | kept[0]);
  assign round_carry = round_up & (&kept);
  assign fraction = kept + {22'h0, round_up};
  assign field = round_carry ? a3_field_carry : a3_field;
  assign overflow = round_carry ? a3_overflow_carry : a3_overflow;
  assign tiny = round_carry ? a3_tiny_carry : a3_tiny;

  always_comb begin
    if (a3_nan) begin
      result = 32'h7FC0_0000;
    end else if (a3_inf) begin
      result = {a3_inf_sign, 8'hFF, 23'h0};
    end else if (a3_zero) begin
      result = {a3_negative_zeros, 31'h0};
    end else if (overflow) begin
      result = {a3_sign, 8'hFF, 23'h0};
    end else if (tiny) begin
      result = {a3_sign, 31'h0};
    end else begin
      result = {a3_sign, field, fraction};
    end
  end

  // ACCUMULATORS
  // Only the holds flag is reset or cleared, and every read of an accumulator without it gives +0.
  logic [3:0] acc_write;

  for (genvar k = 0; k < 4; k++) begin : accumulator
    logic        acc_clock;
    logic [31:0] value;
    logic        holds;

    assign acc_write[k] = a3_valid && a3_index == k;

    stu_clock_gate u_acc_gate (
      .clk         (clk),
      .enable      (acc_write[k] | drain_clear[k] | rst),
      .test_enable (scan_en),
      .gated_clock (acc_clock)
    );

    // a write in the cycle of a drain clear wins
    always_ff @(posedge acc_clock) begin
      value <= result;
      holds <= acc_write[k] & ~rst;
    end

    assign acc_data[k] = value;
    assign acc_holds[k] = holds;
  end

  // LOOP LENGTH CHECKS
  // Valid bits hold no slots before the first reset, so the checks wait for one. The guards are sampled
  // terms of the antecedent rather than disable iff, whose current values change at the same edge.
`ifndef SYNTHESIS
  logic reset_seen;

  initial begin
    reset_seen = 1'b0;
  end

  always @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  for (genvar k = 0; k < 4; k++) begin : loop_check
    read_to_write : assert property (
      @(posedge clk)
      reset_seen && !rst && acc_write[k]
      |-> $past(l2_valid && l2_index == k, 3)
    );
  end

  index_spacing : assert property (
    @(posedge clk)
    reset_seen && !rst && !$past(rst, 1) && !$past(rst, 2) && !$past(rst, 3) && l2_valid
    |-> !($past(l2_valid, 1) && $past(l2_index, 1) == l2_index)
     && !($past(l2_valid, 2) && $past(l2_index, 2) == l2_index)
     && !($past(l2_valid, 3) && $past(l2_index, 3) == l2_index)
  );
`endif

endmodule
