// ----------------------------------------------------------------------------
// kspace.sv : influence and half-cell phase scaling of spectra
// ----------------------------------------------------------------------------
module kspace #(
  parameter int MUL_STAGES = 2
) (
  input  logic            clk,
  input  logic            core_reset,
  input  logic            test_enable,
  input  logic [2:0][4:0] origin,
  input  logic            table_write,
  input  logic [10:0]     table_pair,
  input  logic [63:0]     table_data,
  input  logic            pass_start,
  input  logic            in_valid,
  input  logic [127:0]    in_data,
  output logic            out_valid,
  output logic [127:0]    out_data
);

  // A beat entering in cycle t has its phase products at t + 1 + MUL_STAGES
  // and leaves at t + 1 + 2 MUL_STAGES. The table is read so that the
  // influence value is registered just in time for the second multiply.
  localparam int LATENCY    = 1 + 2 * MUL_STAGES;
  localparam int READ_STAGE = MUL_STAGES - 1;

  // --------------------------------------------------------------------------
  // Unit clock
  // --------------------------------------------------------------------------
  // Open from pass_start or the first beat until the last beat has left,
  // and while a table write is pending for the macros. The table write
  // registers stay on clk, because table_write comes from a long decode in
  // the sequencer.
  logic             unit_enable;
  logic             unit_clk;
  logic [LATENCY:1] valid_pipe;
  logic             write_pending;

  assign unit_enable = core_reset | write_pending | pass_start | in_valid | (|valid_pipe);

  clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (unit_enable),
    .test_enable (test_enable),
    .gated_clk   (unit_clk)
  );

  // --------------------------------------------------------------------------
  // Point counter and stage valids
  // --------------------------------------------------------------------------
  logic [11:0]               point_count;
  logic [MUL_STAGES:1][11:0] point_pipe;
  logic [LATENCY:0]          valid_at;
  logic [MUL_STAGES:0][11:0] point_at;

  always_ff @(posedge unit_clk) begin
    if (core_reset || pass_start) begin
      point_count <= '0;
    end else if (in_valid) begin
      point_count <= point_count + 12'd1;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (core_reset) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= valid_at[LATENCY-1:0];
    end
  end

  always_ff @(posedge unit_clk) begin
    point_pipe <= point_at[MUL_STAGES-1:0];
  end

  assign valid_at = {valid_pipe, in_valid};
  assign point_at = {point_pipe, point_count};

  assign out_valid = valid_at[LATENCY];

  // --------------------------------------------------------------------------
  // Stage clocks
  // --------------------------------------------------------------------------
  logic [MUL_STAGES:0] stage_clk;

  for (genvar stage = 0; stage <= MUL_STAGES; stage++) begin : g_gate
    clock_gate u_gate (
      .clk         (unit_clk),
      .enable      (valid_at[stage]),
      .test_enable (test_enable),
      .gated_clk   (stage_clk[stage])
    );
  end

  // --------------------------------------------------------------------------
  // Phase factor
  // --------------------------------------------------------------------------
  function automatic logic [16:0] quarter_wave(input logic [4:0] index);
    case (index)
      5'd0:    quarter_wave = 17'd65536;
      5'd1:    quarter_wave = 17'd65220;
      5'd2:    quarter_wave = 17'd64277;
      5'd3:    quarter_wave = 17'd62714;
      5'd4:    quarter_wave = 17'd60547;
      5'd5:    quarter_wave = 17'd57798;
      5'd6:    quarter_wave = 17'd54491;
      5'd7:    quarter_wave = 17'd50660;
      5'd8:    quarter_wave = 17'd46341;
      5'd9:    quarter_wave = 17'd41576;
      5'd10:   quarter_wave = 17'd36410;
      5'd11:   quarter_wave = 17'd30893;
      5'd12:   quarter_wave = 17'd25080;
      5'd13:   quarter_wave = 17'd19024;
      5'd14:   quarter_wave = 17'd12785;
      5'd15:   quarter_wave = 17'd6424;
      default: quarter_wave = 17'd0;
    endcase
  endfunction

  // The wavenumbers are the 5-bit global indices read as signed values, and
  // the phase repeats every 64, so a 6-bit sum is enough.
  logic [2:0][4:0] wavenumber;
  logic [5:0]      phase;
  logic [1:0]      quadrant;
  logic [16:0]     wave_near;
  logic [16:0]     wave_far;
  logic [16:0]     cos_magnitude;
  logic [16:0]     sin_magnitude;
  logic            cos_negative;
  logic            sin_negative;
  logic [17:0]     cos_value;
  logic [17:0]     sin_value;

  assign wavenumber[0] = origin[0] + point_count[3:0];
  assign wavenumber[1] = origin[1] + point_count[7:4];
  assign wavenumber[2] = origin[2] + point_count[11:8];

  assign phase = {wavenumber[0][4], wavenumber[0]}
               + {wavenumber[1][4], wavenumber[1]}
               + {wavenumber[2][4], wavenumber[2]};

  assign quadrant  = phase[5:4];
  assign wave_near = quarter_wave({1'b0, phase[3:0]});
  assign wave_far  = quarter_wave(5'd16 - {1'b0, phase[3:0]});

  assign cos_magnitude = quadrant[0] ? wave_far : wave_near;
  assign sin_magnitude = quadrant[0] ? wave_near : wave_far;
  assign cos_negative  = quadrant[1] ^ quadrant[0];
  assign sin_negative  = quadrant[1];

  assign cos_value = cos_negative ? -{1'b0, cos_magnitude} : {1'b0, cos_magnitude};
  assign sin_value = sin_negative ? -{1'b0, sin_magnitude} : {1'b0, sin_magnitude};

  // --------------------------------------------------------------------------
  // Input registers
  // --------------------------------------------------------------------------
  logic [31:0] a_real;
  logic [31:0] a_imag;
  logic [31:0] b_real;
  logic [31:0] b_imag;
  logic [17:0] cosine;
  logic [17:0] sine;

  always_ff @(posedge stage_clk[0]) begin
    a_real  <= in_data[31:0];
    a_imag  <= in_data[63:32];
    b_real  <= in_data[95:64];
    b_imag  <= in_data[127:96];
    cosine  <= cos_value;
    sine    <= sin_value;
  end

  // --------------------------------------------------------------------------
  // Grid B phase rotation
  // --------------------------------------------------------------------------
  logic [31:0] phased_real;
  logic [31:0] phased_imag;

  pipe_multiplier #(
    .A_WIDTH      (32),
    .B_WIDTH      (18),
    .TERMS        (2),
    .SUBTRACT     (2'b00),
    .RESULT_LSB   (16),
    .RESULT_WIDTH (32),
    .STAGES       (MUL_STAGES)
  ) u_phase_real (
    .clk         (unit_clk),
    .test_enable (test_enable),
    .stage_valid (valid_at[MUL_STAGES:1]),
    .a           ({b_imag, b_real}),
    .b           ({sine, cosine}),
    .result      (phased_real)
  );

  pipe_multiplier #(
    .A_WIDTH      (32),
    .B_WIDTH      (18),
    .TERMS        (2),
    .SUBTRACT     (2'b10),
    .RESULT_LSB   (16),
    .RESULT_WIDTH (32),
    .STAGES       (MUL_STAGES)
  ) u_phase_imag (
    .clk         (unit_clk),
    .test_enable (test_enable),
    .stage_valid (valid_at[MUL_STAGES:1]),
    .a           ({b_real, b_imag}),
    .b           ({sine, cosine}),
    .result      (phased_imag)
  );

  // --------------------------------------------------------------------------
  // Grid A delay
  // --------------------------------------------------------------------------
  logic [63:0] a_delay [MUL_STAGES+1];

  assign a_delay[0] = {a_imag, a_real};

  for (genvar stage = 1; stage <= MUL_STAGES; stage++) begin : g_delay
    logic [63:0] stored;

    always_ff @(posedge stage_clk[stage]) begin
      stored <= a_delay[stage-1];
    end

    assign a_delay[stage] = stored;
  end

  // --------------------------------------------------------------------------
  // Influence table
  // --------------------------------------------------------------------------
  // Word w holds values 4w to 4w+3 and lives in macro w[9:8], so a pass
  // reads one macro for 256 words in a row. Odd pairs are written a cycle
  // late from the write register, which keeps the configuration path off
  // the macro pins.
  logic [63:0]  staging;
  logic         staging_clk;
  logic [9:0]   write_word;
  logic [63:0]  write_upper;
  logic         write_clk;
  logic         read_valid;
  logic [9:0]   read_word;
  logic [1:0]   data_macro;
  logic [1:0]   data_value;
  logic [3:0][127:0] table_data_out;
  logic [127:0] table_word;
  logic [31:0]  influence;

  clock_gate u_staging_gate (
    .clk         (clk),
    .enable      (core_reset | (table_write & ~table_pair[0])),
    .test_enable (test_enable),
    .gated_clk   (staging_clk)
  );

  always_ff @(posedge staging_clk) begin
    if (core_reset) begin
      staging <= '0;
    end else begin
      staging <= table_data;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      write_pending <= 1'b0;
    end else begin
      write_pending <= table_write & table_pair[0];
    end
  end

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (table_write & table_pair[0]),
    .test_enable (test_enable),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_word  <= table_pair[10:1];
    write_upper <= table_data;
  end

  assign read_valid = valid_at[READ_STAGE];
  assign read_word  = point_at[READ_STAGE][11:2];

  for (genvar macro = 0; macro < 4; macro++) begin : g_table
    logic       macro_write;
    logic       macro_read;
    logic [7:0] macro_address;

    assign macro_write   = write_pending & (write_word[9:8] == 2'(macro));
    assign macro_read    = read_valid & (read_word[9:8] == 2'(macro));
    assign macro_address = write_pending ? write_word[7:0] : read_word[7:0];

    wide_ram u_ram (
      .clk         (unit_clk),
      .enable      (macro_write | macro_read),
      .test_enable (test_enable),
      .write       (macro_write),
      .address     (macro_address),
      .write_data  ({write_upper, staging}),
      .read_data   (table_data_out[macro])
    );
  end

  assign data_macro = point_at[MUL_STAGES][11:10];
  assign data_value = point_at[MUL_STAGES][1:0];
  assign table_word = table_data_out[data_macro];

  always_ff @(posedge stage_clk[MUL_STAGES]) begin
    influence <= table_word[32*data_value +: 32];
  end

  // --------------------------------------------------------------------------
  // Influence multiply
  // --------------------------------------------------------------------------
  logic [3:0][31:0] scaled_in;

  assign scaled_in = {phased_imag, phased_real, a_delay[MUL_STAGES]};

  for (genvar part = 0; part < 4; part++) begin : g_scale
    pipe_multiplier #(
      .A_WIDTH      (32),
      .B_WIDTH      (32),
      .RESULT_LSB   (24),
      .RESULT_WIDTH (32),
      .STAGES       (MUL_STAGES)
    ) u_scale (
      .clk         (unit_clk),
      .test_enable (test_enable),
      .stage_valid (valid_at[2*MUL_STAGES:MUL_STAGES+1]),
      .a           (scaled_in[part]),
      .b           (influence),
      .result      (out_data[32*part +: 32])
    );
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  assert property (@(posedge clk) disable iff (core_reset !== 1'b0) !(pass_start && in_valid));
  assert property (@(posedge clk) disable iff (core_reset !== 1'b0) !(write_pending && read_valid));
  assert property (@(posedge clk) disable iff (core_reset !== 1'b0) in_valid | pass_start | out_valid | write_pending |-> unit_enable);

endmodule
