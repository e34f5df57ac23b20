// ============================================================================
// read_mux.sv
// Channel mouth registers and lane word select
// ============================================================================

module read_mux
  import serow_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic                          scan_busy,
  input  logic [BANKS-1:0][63:0]        rd_data,
  input  logic [LANES-1:0]              lane_read,
  input  logic [LANES-1:0]              lane_wrap,
  input  logic [LANES-1:0]              lane_first,
  input  logic [LANES-1:0][1:0]         lane_part,
  input  logic [LANES-1:0][3:0]         lane_bank,
  output logic [LANES-1:0][63:0]        word,
  output logic [LANES-1:0]              word_valid,
  output logic [LANES-1:0]              word_wrap,
  output logic [LANES-1:0]              word_first,
  output logic [LANES-1:0][1:0]         word_part,
  output logic [LANES-1:0][3:0]         word_bank
);

  // ==========================================================================
  // Channels
  // ==========================================================================
  // Bank 3m + p sits in channel p of column m / 2, the lower macro for even m.
  // Banks scanned in one slot are then in different channels at LANES = 2.
  localparam int CHANNELS = BANKS / 2;

  function automatic logic [2:0] channel_of(input logic [3:0] bank);
    return 3'((bank / 4'(2 * PERIODS)) * 4'(PERIODS) + bank % 4'(PERIODS));
  endfunction

  function automatic logic [3:0] upper_bank(input int channel);
    return 4'((channel / PERIODS) * 2 * PERIODS + PERIODS + channel % PERIODS);
  endfunction

  function automatic logic [3:0] lower_bank(input int channel);
    return 4'((channel / PERIODS) * 2 * PERIODS + channel % PERIODS);
  endfunction

  // ==========================================================================
  // Clock gate
  // ==========================================================================
  logic gated_clk;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (scan_busy),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // ==========================================================================
  // Lane tags
  // ==========================================================================
  // Stage n holds a read's tag n cycles after its read edge. Stage 2 selects
  // the mouth register and stage 3 the lane word.
  typedef struct packed {
    logic       wrap;
    logic       first;
    logic [1:0] part;
    logic [3:0] bank;
  } tag_t;

  logic [3:1][LANES-1:0] valid_stage;
  tag_t [3:1][LANES-1:0] tag_stage;
  tag_t [LANES-1:0]      lane_tag;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_tag[lane].wrap  = lane_wrap[lane];
      lane_tag[lane].first = lane_first[lane];
      lane_tag[lane].part  = lane_part[lane];
      lane_tag[lane].bank  = lane_bank[lane];
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_stage <= '0;
    end else begin
      valid_stage[1] <= lane_read;
      valid_stage[2] <= valid_stage[1];
      valid_stage[3] <= valid_stage[2];
    end
  end

  // Each tag stage loads only behind a valid read, so a lane that is not
  // reading keeps its tags still.
  for (genvar stage = 1; stage <= 3; stage++) begin : g_tag
    logic tag_clk;
    logic tag_load;

    if (stage == 1) begin : g_first
      assign tag_load = |lane_read;
    end else begin : g_later
      assign tag_load = |valid_stage[stage-1];
    end

    clock_gate u_tag_gate (
      .clk         (clk),
      .enable      (tag_load),
      .test_enable (scan_en),
      .gated_clk   (tag_clk)
    );

    if (stage == 1) begin : g_first_load
      always_ff @(posedge tag_clk) begin
        tag_stage[1] <= lane_tag;
      end
    end else begin : g_later_load
      always_ff @(posedge tag_clk) begin
        tag_stage[stage] <= tag_stage[stage-1];
      end
    end
  end

  // ==========================================================================
  // Mouth registers
  // ==========================================================================
  // A mouth register loads only in the cycle in which a read of one of its
  // two macros reaches stage 2, so the other macro's stale word never enters.
  logic [CHANNELS-1:0]       upper_select;
  logic [CHANNELS-1:0]       mouth_load;
  logic [CHANNELS-1:0][63:0] mouth;

  always_comb begin
    upper_select = '0;
    mouth_load   = '0;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (valid_stage[2][lane] && channel_of(tag_stage[2][lane].bank) == 3'(channel)) begin
          mouth_load[channel] = 1'b1;
        end
        if (valid_stage[2][lane] && tag_stage[2][lane].bank == upper_bank(channel)) begin
          upper_select[channel] = 1'b1;
        end
      end
    end
  end

  for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_mouth
    logic mouth_clk;

    clock_gate u_mouth_gate (
      .clk         (clk),
      .enable      (mouth_load[channel]),
      .test_enable (scan_en),
      .gated_clk   (mouth_clk)
    );

    always_ff @(posedge mouth_clk) begin
      if (upper_select[channel]) begin
        mouth[channel] <= rd_data[upper_bank(channel)];
      end else begin
        mouth[channel] <= rd_data[lower_bank(channel)];
      end
    end
  end

  // ==========================================================================
  // Lane word registers
  // ==========================================================================
  logic [LANES-1:0][63:0] selected;

  always_comb begin
    selected = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int channel = 0; channel < CHANNELS; channel++) begin
        if (channel_of(tag_stage[3][lane].bank) == 3'(channel)) begin
          selected[lane] = selected[lane] | mouth[channel];
        end
      end
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= '0;
    end else begin
      word_valid <= valid_stage[3];
    end
  end

  // A lane word register and its tag load only with a valid word.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_word
    logic word_clk;

    clock_gate u_word_gate (
      .clk         (clk),
      .enable      (valid_stage[3][lane]),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word[lane]       <= selected[lane];
      word_wrap[lane]  <= tag_stage[3][lane].wrap;
      word_first[lane] <= tag_stage[3][lane].first;
      word_part[lane]  <= tag_stage[3][lane].part;
      word_bank[lane]  <= tag_stage[3][lane].bank;
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
    end else if (rst_n) begin
      // Two reads never meet in one channel's mouth register.
      for (int lane = 1; lane < LANES; lane++) begin
        assert (!(valid_stage[2][0] && valid_stage[2][lane]
                  && channel_of(tag_stage[2][0].bank) == channel_of(tag_stage[2][lane].bank)))
          else $error("two reads meet in channel %0d", channel_of(tag_stage[2][0].bank));
      end
    end
  end

endmodule
