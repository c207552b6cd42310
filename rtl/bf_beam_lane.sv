// ============================================================================
// bf_beam_lane.sv : Complex multiply-accumulate lane for one or two beams
// ============================================================================

(* keep_hierarchy *)
module bf_beam_lane #(
  parameter int BEAMS = 1
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               sample_valid,
  input  logic               sample_last,
  input  logic [3:0]         sample_element,
  input  logic [9:0]         sample_i,
  input  logic [9:0]         sample_q,
  input  logic [31:0]        weight_first,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]        weight_second,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic               result_valid,
  output logic signed [29:0] result_first_i,
  output logic signed [29:0] result_first_q,
  output logic signed [29:0] result_second_i,
  output logic signed [29:0] result_second_q
);

  // ==========================================================================
  // Element copy
  // ==========================================================================

  // Every lane keeps its own copy of the E0 element, so that the wires from
  // the west edge end at a register in the lane.
  logic       copy_valid;
  logic       copy_start;
  logic       copy_last;
  logic [9:0] copy_i;
  logic [9:0] copy_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      copy_valid <= 1'b0;
      copy_start <= 1'b0;
      copy_last  <= 1'b0;
    end else begin
      copy_valid <= sample_valid;
      copy_start <= sample_valid & (sample_element == 4'd0);
      copy_last  <= sample_valid & sample_last;
    end
  end

  always_ff @(posedge clk) begin
    if (sample_valid) begin
      copy_i <= sample_i;
      copy_q <= sample_q;
    end
  end

  // ==========================================================================
  // L stage
  // ==========================================================================

  // The weight of this element is in the wrapper register in the same cycle.
  logic              lane_valid;
  logic              lane_start;
  logic              lane_last;
  logic              lane_second;
  logic signed [9:0] lane_i;
  logic signed [9:0] lane_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_valid  <= 1'b0;
      lane_start  <= 1'b0;
      lane_last   <= 1'b0;
      lane_second <= 1'b0;
    end else begin
      lane_valid  <= copy_valid;
      lane_start  <= copy_start;
      lane_last   <= copy_last;
      lane_second <= (BEAMS == 2) & lane_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (copy_valid) begin
      lane_i <= copy_i;
      lane_q <= copy_q;
    end
  end

  // ==========================================================================
  // M1 stage
  // ==========================================================================

  // Each 16x10 product is split at element bit 5 into a signed high part and
  // an unsigned low part, so that a stage holds only a 16x5 multiply.
  logic signed [31:0] weight;
  logic signed [15:0] weight_i;
  logic signed [15:0] weight_q;
  logic signed [4:0]  element_i_high;
  logic signed [4:0]  element_q_high;
  logic signed [5:0]  element_i_low;
  logic signed [5:0]  element_q_low;
  logic               multiply_valid;
  logic               multiply_start;
  logic               multiply_last;
  logic               multiply_second;
  logic signed [20:0] ii_high;
  logic signed [20:0] ii_low;
  logic signed [20:0] qq_high;
  logic signed [20:0] qq_low;
  logic signed [20:0] iq_high;
  logic signed [20:0] iq_low;
  logic signed [20:0] qi_high;
  logic signed [20:0] qi_low;

  if (BEAMS == 2) begin : g_two_beams
    logic [31:0] weight_hold;

    always_ff @(posedge clk) begin
      if (lane_valid) begin
        weight_hold <= weight_second;
      end
    end

    assign weight = lane_second ? weight_hold : weight_first;
  end else begin : g_one_beam
    assign weight = weight_first;
  end

  assign weight_i       = weight[31:16];
  assign weight_q       = weight[15:0];
  assign element_i_high = lane_i[9:5];
  assign element_q_high = lane_q[9:5];
  assign element_i_low  = {1'b0, lane_i[4:0]};
  assign element_q_low  = {1'b0, lane_q[4:0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      multiply_valid  <= 1'b0;
      multiply_start  <= 1'b0;
      multiply_last   <= 1'b0;
      multiply_second <= 1'b0;
    end else begin
      multiply_valid  <= lane_valid | lane_second;
      multiply_start  <= lane_second ? multiply_start : lane_start;
      multiply_last   <= lane_second ? multiply_last : lane_last;
      multiply_second <= lane_second;
    end
  end

  always_ff @(posedge clk) begin
    ii_high <= weight_i * element_i_high;
    ii_low  <= weight_i * element_i_low;
    qq_high <= weight_q * element_q_high;
    qq_low  <= weight_q * element_q_low;
    iq_high <= weight_i * element_q_high;
    iq_low  <= weight_i * element_q_low;
    qi_high <= weight_q * element_i_high;
    qi_low  <= weight_q * element_i_low;
  end

  // ==========================================================================
  // M2 stage
  // ==========================================================================

  // Both parts fit 26 bits exactly, so the sums are formed modulo 2^26.
  logic               product_valid;
  logic               product_start_first;
  logic               product_last;
  logic               product_second;
  logic signed [25:0] product_i;
  logic signed [25:0] product_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid       <= 1'b0;
      product_start_first <= 1'b0;
      product_last        <= 1'b0;
      product_second      <= 1'b0;
    end else begin
      product_valid       <= multiply_valid;
      product_start_first <= multiply_start & ~multiply_second;
      product_last        <= multiply_last;
      product_second      <= multiply_second;
    end
  end

  always_ff @(posedge clk) begin
    product_i <= ((26'(ii_high) - 26'(qq_high)) <<< 5) + (26'(ii_low) - 26'(qq_low));
    product_q <= ((26'(iq_high) + 26'(qi_high)) <<< 5) + (26'(iq_low) + 26'(qi_low));
  end

  // ==========================================================================
  // A stage
  // ==========================================================================

  logic signed [29:0] first_base_i;
  logic signed [29:0] first_base_q;

  assign first_base_i = product_start_first ? 30'sd0 : result_first_i;
  assign first_base_q = product_start_first ? 30'sd0 : result_first_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= product_valid & product_last & ((BEAMS == 1) | product_second);
    end
  end

  always_ff @(posedge clk) begin
    if (product_valid && !product_second) begin
      result_first_i <= first_base_i + 30'(product_i);
      result_first_q <= first_base_q + 30'(product_q);
    end
  end

  // Each accumulator has its own start flop, to halve the load on the flop
  // that clears it.
  if (BEAMS == 2) begin : g_second_accumulator
    logic               product_start_second;
    logic signed [29:0] second_base_i;
    logic signed [29:0] second_base_q;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        product_start_second <= 1'b0;
      end else begin
        product_start_second <= multiply_start & multiply_second;
      end
    end

    assign second_base_i = product_start_second ? 30'sd0 : result_second_i;
    assign second_base_q = product_start_second ? 30'sd0 : result_second_q;

    always_ff @(posedge clk) begin
      if (product_valid && product_second) begin
        result_second_i <= second_base_i + 30'(product_i);
        result_second_q <= second_base_q + 30'(product_q);
      end
    end
  end else begin : g_no_second_accumulator
    assign result_second_i = 30'sd0;
    assign result_second_q = 30'sd0;
  end

endmodule
