// Band filter. Each band sample is the 24-tap sum of the band's fixed coefficients times the levels of
// the three newest words. A tap with a negative coefficient takes the inverted 3-bit code instead, since
// h (2c - 7) = |h| (2 ~c - 7), so every tap product is a non-negative sum of shifted code bits and the
// level offsets fold into one constant. The sum runs over three stages: groups of four taps, two
// halves, and the final sum with the offset and the division by four.
module acs_fir
  import acs_coeff_pkg::*;
#(
  parameter int BAND = 0
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [23:0]        word_sample,
  input  logic               word_is_sample,
  output logic signed [11:0] sample_i,
  output logic signed [11:0] sample_q,
  output logic               sample_valid
);

  localparam int GROUP_TAPS = 4;
  localparam int GROUPS = COEFF_TAPS / GROUP_TAPS;
  localparam int HALF_GROUPS = GROUPS / 2;
  localparam int SUM_WIDTH = 14;

  function automatic int coefficient(int part, int tap);
    return part == 0 ? coeff_i(BAND, tap) : coeff_q(BAND, tap);
  endfunction

  function automatic int magnitude(int part, int tap);
    int value;
    value = coefficient(part, tap);
    return value < 0 ? -value : value;
  endfunction

  function automatic int magnitude_sum(int part, int first, int count);
    int total;
    total = 0;
    for (int tap = first; tap < first + count; tap++) begin
      total += magnitude(part, tap);
    end
    return total;
  endfunction

  // Bits for a sum of 3-bit codes weighted by the coefficient magnitudes of a tap range
  function automatic int range_width(int part, int first, int count);
    int bound;
    int width;
    bound = 7 * magnitude_sum(part, first, count);
    width = 1;
    while ((1 << width) <= bound) begin
      width++;
    end
    return width;
  endfunction

  // Delay line copy, newest word first
  logic [23:0] words [3];
  logic [2:0]  words_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      words[0]    <= '0;
      words[1]    <= '0;
      words[2]    <= '0;
      words_valid <= '0;
    end else begin
      words[0]    <= word_sample;
      words[1]    <= words[0];
      words[2]    <= words[1];
      words_valid <= {words_valid[1:0], word_is_sample};
    end
  end

  // Tap n multiplies sample 7 - (n mod 8) of the word n / 8 places back
  logic [2:0] codes [COEFF_TAPS];

  for (genvar tap = 0; tap < COEFF_TAPS; tap++) begin : g_code
    assign codes[tap] = words[tap / 8][3 * (7 - tap % 8) +: 3];
  end

  logic [SUM_WIDTH-1:0] group_sums [2][GROUPS];
  logic [SUM_WIDTH-1:0] half_sums [2][2];
  logic [11:0]          band_samples [2];
  logic                 group_valid;
  logic                 half_valid;

  for (genvar part = 0; part < 2; part++) begin : g_part

    // Tap products as sums of shifted code bits
    logic [7:0] products [COEFF_TAPS];

    for (genvar tap = 0; tap < COEFF_TAPS; tap++) begin : g_tap
      localparam logic [7:0] MAGNITUDE = 8'(magnitude(part, tap));
      localparam logic [2:0] ORIENTATION = coefficient(part, tap) < 0 ? 3'b111 : 3'b000;

      logic [2:0] oriented;

      assign oriented = codes[tap] ^ ORIENTATION;
      assign products[tap] = (oriented[0] ? MAGNITUDE : 8'd0)
                           + (oriented[1] ? MAGNITUDE << 1 : 8'd0)
                           + (oriented[2] ? MAGNITUDE << 2 : 8'd0);
    end

    // Stage 1, groups of taps
    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      localparam int FIRST = group * GROUP_TAPS;
      localparam int WIDTH = range_width(part, FIRST, GROUP_TAPS);

      logic [WIDTH-1:0] sum;

      always_comb begin
        sum = '0;
        for (int tap = FIRST; tap < FIRST + GROUP_TAPS; tap++) begin
          sum = sum + WIDTH'(products[tap]);
        end
      end

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          group_sums[part][group] <= '0;
        end else begin
          group_sums[part][group] <= SUM_WIDTH'(sum);
        end
      end
    end

    // Stage 2, two halves
    for (genvar half = 0; half < 2; half++) begin : g_half
      localparam int FIRST = half * HALF_GROUPS * GROUP_TAPS;
      localparam int WIDTH = range_width(part, FIRST, HALF_GROUPS * GROUP_TAPS);

      logic [WIDTH-1:0] sum;

      always_comb begin
        sum = '0;
        for (int group = half * HALF_GROUPS; group < (half + 1) * HALF_GROUPS; group++) begin
          sum = sum + WIDTH'(group_sums[part][group]);
        end
      end

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          half_sums[part][half] <= '0;
        end else begin
          half_sums[part][half] <= SUM_WIDTH'(sum);
        end
      end
    end

    // Stage 3, level offset and division by four
    localparam int OFFSET = -7 * magnitude_sum(part, 0, COEFF_TAPS);

    logic [SUM_WIDTH-1:0] total;

    assign total = SUM_WIDTH'((half_sums[part][0] + half_sums[part][1]) << 1) + SUM_WIDTH'(OFFSET);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        band_samples[part] <= '0;
      end else begin
        band_samples[part] <= total[SUM_WIDTH-1:2];
      end
    end

  end

  assign sample_i = band_samples[0];
  assign sample_q = band_samples[1];

  // Band sample valid when its three words are sample words
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_valid  <= 1'b0;
      half_valid   <= 1'b0;
      sample_valid <= 1'b0;
    end else begin
      group_valid  <= &words_valid;
      half_valid   <= group_valid;
      sample_valid <= half_valid;
    end
  end

endmodule
