// Deliberately wrong copy of rtl/acs_count_out.sv for scripts/reset_xcheck.py: the east_count_valid
// register has no reset and loads only when it changes, so it stays unknown until the first window.
module acs_count_out (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             word_is_sample,
  input  logic             word_window_end,
  input  logic             window_report,
  input  logic             word_start,
  input  logic             word_phase,
  input  logic [3:0]       active_enable,
  input  logic [3:0][8:0]  window_count,

  output logic [3:0]       count_enable,

  output logic [35:0]      east_count,
  output logic             east_count_valid,
  output logic             east_count_phase,
  output logic [7:0]       east_count_samples
);

  logic [7:1] sample_delay;
  logic [6:1] end_delay;
  logic [6:1] report_delay;
  logic [6:1] phase_delay;
  logic [5:1] start_delay;
  logic [3:0] window_enable;
  logic [7:0] sample_count;
  logic       band_valid;

  // Marker pipeline, index k holds the marker of the word k cycles old
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_delay <= '0;
      end_delay <= '0;
      report_delay <= '0;
      phase_delay <= '0;
      start_delay <= '0;
    end else begin
      sample_delay <= {sample_delay[6:1], word_is_sample};
      end_delay <= {end_delay[5:1], word_window_end};
      report_delay <= {report_delay[5:1], window_report};
      phase_delay <= {phase_delay[5:1], word_phase};
      start_delay <= {start_delay[4:1], word_start};
    end
  end

  // Valid band samples of the window, complete at edge 6
  assign band_valid = sample_delay[5] & sample_delay[6] & sample_delay[7];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_count <= '0;
    end else begin
      sample_count <= (end_delay[6] ? 8'd0 : sample_count) + 8'(band_valid);
    end
  end

  // Enables of the window's integration
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_enable <= '0;
    end else if (start_delay[5]) begin
      window_enable <= active_enable;
    end
  end

  assign count_enable = window_enable;

  always_ff @(posedge clk) begin
    if (report_delay[6] | east_count_valid) begin
      east_count_valid <= report_delay[6];
    end
  end

  // East count output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      east_count <= '0;
      east_count_phase <= 1'b0;
      east_count_samples <= '0;
    end else begin
      if (report_delay[6]) begin
        for (int b = 0; b < 4; b++) begin
          east_count[9 * b +: 9] <= window_enable[b] ? window_count[b] : 9'd0;
        end
        east_count_phase <= phase_delay[6];
        east_count_samples <= sample_count;
      end
    end
  end

endmodule
