// ----------------------------------------------------------------------------
// booth_product.sv : Booth-recoded sum of products, carry-save reduced
// ----------------------------------------------------------------------------
module booth_product #(
  parameter int               A_WIDTH      = 32,
  parameter int               B_WIDTH      = 18,
  parameter int               TERMS        = 1,
  parameter logic [TERMS-1:0] SUBTRACT     = '0,
  parameter int               RESULT_LSB   = 16,
  parameter int               RESULT_WIDTH = 32,
  parameter bit               CARRY_SAVE   = 1'b1,
  localparam int              PARTS_WIDTH  = CARRY_SAVE ? 2 * RESULT_WIDTH + 1 : RESULT_WIDTH
) (
  input  logic [TERMS-1:0][A_WIDTH-1:0] a,
  input  logic [TERMS-1:0][B_WIDTH-1:0] b,
  output logic [PARTS_WIDTH-1:0]        parts
);

  // Columns at and above TOP are dropped, so every product wraps there
  localparam int TOP    = RESULT_LSB + RESULT_WIDTH;
  localparam int DIGITS = (B_WIDTH + 1) / 2;
  localparam int ROW    = A_WIDTH + 1;

  // --------------------------------------------------------------------------
  // Column matrix
  // --------------------------------------------------------------------------

  // Each partial product row is ROW bits wide with its sign bit inverted,
  // which adds 2^(A_WIDTH+2j) to it. One constant row takes all of these
  // back, so no row is sign extended.
  function automatic logic [TOP-1:0] sign_constant();
    logic [127:0] total;
    total = '0;
    for (int term = 0; term < TERMS; term++) begin
      for (int digit = 0; digit < DIGITS; digit++) begin
        total = total - (128'd1 << (A_WIDTH + 2 * digit));
      end
    end
    return total[TOP-1:0];
  endfunction

  localparam logic [TOP-1:0] CONSTANT = sign_constant();

  // A column holds, in this order, the row bits of each term's digits, the
  // negation bits and the constant. A row bit of digit j lies in columns 2j
  // to 2j+A_WIDTH, the negation bit of digit j in column 2j.
  function automatic int first_digit(input int column);
    return column > A_WIDTH ? (column - A_WIDTH + 1) / 2 : 0;
  endfunction

  function automatic int rows_at(input int column);
    int last;
    last = column / 2 < DIGITS ? column / 2 : DIGITS - 1;
    return last >= first_digit(column) ? last - first_digit(column) + 1 : 0;
  endfunction

  function automatic int negates_at(input int column);
    return column % 2 == 0 && column / 2 < DIGITS ? TERMS : 0;
  endfunction

  function automatic int first_height(input int column);
    return TERMS * rows_at(column) + negates_at(column) + int'(CONSTANT[column]);
  endfunction

  // --------------------------------------------------------------------------
  // Dadda reduction plan
  // --------------------------------------------------------------------------

  // Column heights are cut to 2, 3, 4, 6, 9, 13, ... in reverse, each stage
  // using just enough full and half adders. The plan holds, for each stage
  // and column, the height at the start of the stage, its full and half
  // adders and the column's offset in the stage's bit vector. Each field is
  // worked out once, as a packed constant, to keep elaboration short.
  localparam int FIELD = 12;

  function automatic int target(input int step);
    int height;
    height = 2;
    for (int count = 0; count < step; count++) begin
      height = height * 3 / 2;
    end
    return height;
  endfunction

  function automatic int stage_count();
    int tallest;
    int stages;
    tallest = 0;
    for (int c = 0; c < TOP; c++) begin
      tallest = first_height(c) > tallest ? first_height(c) : tallest;
    end
    stages = 0;
    while (target(stages) < tallest) begin
      stages++;
    end
    return stages;
  endfunction

  localparam int STAGES    = stage_count();
  localparam int PLAN_BITS = (STAGES + 1) * (TOP + 1) * FIELD;

  // Field: 0 height, 1 full adders, 2 half adders, 3 offset
  function automatic logic [PLAN_BITS-1:0] make_plan(input int field);
    logic [PLAN_BITS-1:0] table_bits;
    int height [TOP];
    int next   [TOP];
    int value  [4];
    int carry;
    int extra;

    table_bits = '0;
    for (int c = 0; c < TOP; c++) begin
      height[c] = first_height(c);
    end
    for (int s = 0; s <= STAGES; s++) begin
      carry    = 0;
      value[3] = 0;
      for (int c = 0; c < TOP; c++) begin
        extra    = height[c] + carry - (s < STAGES ? target(STAGES - 1 - s) : 2);
        extra    = extra > 0 ? extra : 0;
        value[0] = height[c];
        value[1] = extra / 2;
        value[2] = extra % 2;
        next[c]  = height[c] - 2 * value[1] - value[2] + carry;
        carry    = value[1] + value[2];
        table_bits[(s * (TOP + 1) + c) * FIELD +: FIELD] = FIELD'(value[field]);
        value[3] += height[c];
      end
      table_bits[(s * (TOP + 1) + TOP) * FIELD +: FIELD] = FIELD'(value[field]);
      height = next;
    end
    return table_bits;
  endfunction

  localparam logic [PLAN_BITS-1:0] HEIGHTS = make_plan(0);
  localparam logic [PLAN_BITS-1:0] FULLS   = make_plan(1);
  localparam logic [PLAN_BITS-1:0] HALVES  = make_plan(2);
  localparam logic [PLAN_BITS-1:0] OFFSETS = make_plan(3);

  // --------------------------------------------------------------------------
  // Booth digits and partial product rows
  // --------------------------------------------------------------------------
  logic [TERMS-1:0][DIGITS-1:0]          negate;
  logic [TERMS-1:0][DIGITS-1:0][ROW-1:0] row;

  for (genvar term = 0; term < TERMS; term++) begin : g_term
    logic [2*DIGITS:0] recode;
    logic [ROW:0]      multiplicand;

    assign recode       = {(2 * DIGITS)'(signed'(b[term])), 1'b0};
    assign multiplicand = {a[term][A_WIDTH-1], a[term], 1'b0};

    for (genvar digit = 0; digit < DIGITS; digit++) begin : g_digit
      logic [2:0]     bits;
      logic           one;
      logic           two;
      logic           sign;
      logic [ROW-1:0] select;

      // A subtracted term takes the negated digits
      assign bits  = recode[2*digit +: 3];
      assign one   = bits[1] ^ bits[0];
      assign two   = (bits[2] & ~bits[1] & ~bits[0]) | (~bits[2] & bits[1] & bits[0]);
      assign sign  = bits[2] ^ SUBTRACT[term];

      for (genvar bit_index = 0; bit_index < ROW; bit_index++) begin : g_bit
        assign select[bit_index] = (one & multiplicand[bit_index+1]) | (two & multiplicand[bit_index]);
      end

      assign negate[term][digit] = sign;
      assign row[term][digit]    = (select ^ {ROW{sign}}) ^ (ROW'(1) << A_WIDTH);
    end
  end

  // --------------------------------------------------------------------------
  // Reduction
  // --------------------------------------------------------------------------
  logic [1:0][TOP-1:0] pair;

  for (genvar stage = 0; stage <= STAGES; stage++) begin : g_stage
    localparam int AT   = stage * (TOP + 1);
    localparam int BITS = int'(OFFSETS[(AT + TOP) * FIELD +: FIELD]);

    logic [BITS-1:0] column_bits;

    if (stage == 0) begin : g_first
      for (genvar term = 0; term < TERMS; term++) begin : g_term
        for (genvar digit = 0; digit < DIGITS; digit++) begin : g_digit
          for (genvar bit_index = 0; bit_index < ROW && 2 * digit + bit_index < TOP; bit_index++) begin : g_row
            localparam int COLUMN = 2 * digit + bit_index;
            localparam int INDEX  = term * rows_at(COLUMN) + digit - first_digit(COLUMN);

            assign column_bits[int'(OFFSETS[COLUMN * FIELD +: FIELD]) + INDEX] = row[term][digit][bit_index];
          end

          if (2 * digit < TOP) begin : g_negate
            localparam int COLUMN = 2 * digit;

            assign column_bits[int'(OFFSETS[COLUMN * FIELD +: FIELD]) + TERMS * rows_at(COLUMN) + term] =
              negate[term][digit];
          end
        end
      end

      for (genvar column = 0; column < TOP; column++) begin : g_constant
        if (CONSTANT[column]) begin : g_one
          assign column_bits[int'(OFFSETS[column * FIELD +: FIELD]) + TERMS * rows_at(column) + negates_at(column)] = 1'b1;
        end
      end
    end else begin : g_counters
      localparam int BEFORE = (stage - 1) * (TOP + 1);

      for (genvar column = 0; column < TOP; column++) begin : g_column
        localparam int IN_OFFSET  = int'(OFFSETS[(BEFORE + column) * FIELD +: FIELD]);
        localparam int HEIGHT     = int'(HEIGHTS[(BEFORE + column) * FIELD +: FIELD]);
        localparam int FULL       = int'(FULLS[(BEFORE + column) * FIELD +: FIELD]);
        localparam int HALF       = int'(HALVES[(BEFORE + column) * FIELD +: FIELD]);
        localparam int OUT_OFFSET = int'(OFFSETS[(AT + column) * FIELD +: FIELD]);
        localparam int PASS       = HEIGHT - 3 * FULL - 2 * HALF;
        localparam int SUMS       = OUT_OFFSET + PASS;

        // Bits that pass, then sums, then carries from the column below
        for (genvar index = 0; index < PASS; index++) begin : g_pass
          assign column_bits[OUT_OFFSET+index] =
            g_stage[stage-1].column_bits[IN_OFFSET+3*FULL+2*HALF+index];
        end

        for (genvar index = 0; index < FULL + HALF; index++) begin : g_sum
          localparam int FIRST = IN_OFFSET + 3 * index;

          if (index < FULL) begin : g_full
            assign column_bits[SUMS+index] = g_stage[stage-1].column_bits[FIRST]
              ^ g_stage[stage-1].column_bits[FIRST+1] ^ g_stage[stage-1].column_bits[FIRST+2];
          end else begin : g_half
            assign column_bits[SUMS+index] = g_stage[stage-1].column_bits[FIRST]
              ^ g_stage[stage-1].column_bits[FIRST+1];
          end
        end

        if (column > 0) begin : g_carry
          localparam int LOW_OFFSET = int'(OFFSETS[(BEFORE + column - 1) * FIELD +: FIELD]);
          localparam int LOW_FULL   = int'(FULLS[(BEFORE + column - 1) * FIELD +: FIELD]);
          localparam int LOW_HALF   = int'(HALVES[(BEFORE + column - 1) * FIELD +: FIELD]);

          for (genvar index = 0; index < LOW_FULL + LOW_HALF; index++) begin : g_carry
            localparam int FIRST = LOW_OFFSET + 3 * index;

            logic x;
            logic y;
            logic z;

            assign x = g_stage[stage-1].column_bits[FIRST];
            assign y = g_stage[stage-1].column_bits[FIRST+1];

            if (index < LOW_FULL) begin : g_full
              assign z = g_stage[stage-1].column_bits[FIRST+2];
            end else begin : g_half
              assign z = 1'b0;
            end

            assign column_bits[SUMS+FULL+HALF+index] = (x & y) | (x & z) | (y & z);
          end
        end
      end
    end
  end

  for (genvar column = 0; column < TOP; column++) begin : g_pair
    localparam int HEIGHT = int'(HEIGHTS[(STAGES * (TOP + 1) + column) * FIELD +: FIELD]);
    localparam int OFFSET = int'(OFFSETS[(STAGES * (TOP + 1) + column) * FIELD +: FIELD]);

    if (HEIGHT == 0) begin : g_none
      assign pair[0][column] = 1'b0;
      assign pair[1][column] = 1'b0;
    end else if (HEIGHT == 1) begin : g_one
      assign pair[0][column] = g_stage[STAGES].column_bits[OFFSET];
      assign pair[1][column] = 1'b0;
    end else begin : g_two
      assign pair[0][column] = g_stage[STAGES].column_bits[OFFSET];
      assign pair[1][column] = g_stage[STAGES].column_bits[OFFSET+1];
    end
  end

  // --------------------------------------------------------------------------
  // Stage word
  // --------------------------------------------------------------------------

  // The columns below RESULT_LSB give only their carry into the kept ones
  logic low_carry;

  if (RESULT_LSB > 0) begin : g_low
    logic [RESULT_LSB:0] low_sum;

    assign low_sum   = {1'b0, pair[0][RESULT_LSB-1:0]} + {1'b0, pair[1][RESULT_LSB-1:0]};
    assign low_carry = low_sum[RESULT_LSB];
  end else begin : g_no_low
    assign low_carry = 1'b0;
  end

  if (CARRY_SAVE) begin : g_carry_save
    assign parts = {pair[1][TOP-1:RESULT_LSB], pair[0][TOP-1:RESULT_LSB], low_carry};
  end else begin : g_added
    assign parts = pair[1][TOP-1:RESULT_LSB] + pair[0][TOP-1:RESULT_LSB] + RESULT_WIDTH'(low_carry);
  end

endmodule
