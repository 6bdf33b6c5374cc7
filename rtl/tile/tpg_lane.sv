// One tower: the four depth channels of a tower through stages L0 to L7
//
// A hit is decoded from the tile input pins against the channel threshold,
// and only a hit loads L0. From L1 on, the data registers of each stage sit
// behind a clock gate opened by the hit tag of the stage before, and those
// gates and the later hit tags sit behind one lane gate that is open while any
// hit tag is set. Channel constants are muxed at the stage that uses them,
// selected by the depth copy in that stage's gated data registers, so the
// constant muxes only move on hits.
module tpg_lane (
    input  logic             clk_tp,
    input  logic             rst_tp_n,
    input  logic             scan_en,

    input  logic             in_valid,
    input  logic [1:0]       in_depth,
    input  logic [15:0]      in_sample,
    input  logic [1:0]       depth_tag,
    input  logic             frame_start,

    input  logic [3:0][8:0]  window_lo,
    input  logic [3:0][8:0]  window_hi,

    input  logic             cfg_write,
    input  logic [3:0]       cfg_addr,
    input  logic [31:0]      cfg_wdata,
    input  logic [3:0]       read_addr,
    output logic [31:0]      read_data,

    output logic             sum_hit,
    output logic [15:0]      sum_prompt,
    output logic [15:0]      sum_late,
    output logic [15:0]      sum_deep
);

    logic [3:0][31:0] pedestal;
    logic [3:0][9:0]  gain;
    logic [3:0][7:0]  threshold;
    logic [3:0][63:0] slew;

    tpg_lane_constants u_constants (
        .clk_tp    (clk_tp),
        .rst_tp_n  (rst_tp_n),
        .scan_en   (scan_en),
        .write     (cfg_write),
        .write_addr(cfg_addr),
        .write_data(cfg_wdata),
        .read_addr (read_addr),
        .read_data (read_data),
        .pedestal  (pedestal),
        .gain      (gain),
        .threshold (threshold),
        .slew      (slew)
    );

    // Entering hit
    // The code is compared with all four thresholds and in_depth only picks the
    // result, so the late-arriving depth pins drive six small muxes instead of
    // every threshold mux of the tile.
    logic [3:0] above_threshold;
    logic       hit_in;

    for (genvar depth = 0; depth < 4; depth++) begin : g_threshold
        assign above_threshold[depth] = in_sample[7:0] > threshold[depth];
    end

    assign hit_in = in_valid & above_threshold[in_depth];

    // Stage clocks
    // L0's gate and the first hit tag take the hit from the pins, so they stay
    // on the tile's clock. The lane gate's enable comes from registers only.
    logic       hit_entered;
    logic [6:1] hit_tag;
    logic [6:0] hit;
    logic       pipeline_clk;
    logic [7:0] stage_clk;

    assign hit = {hit_tag, hit_entered};

    tpg_clock_gate u_l0_gate (
        .clk        (clk_tp),
        .enable     (hit_in),
        .test_enable(scan_en),
        .gated_clk  (stage_clk[0])
    );

    tpg_clock_gate u_pipeline_gate (
        .clk        (clk_tp),
        .enable     (|hit),
        .test_enable(scan_en),
        .gated_clk  (pipeline_clk)
    );

    for (genvar stage = 1; stage < 8; stage++) begin : g_stage_gate
        tpg_clock_gate u_gate (
            .clk        (pipeline_clk),
            .enable     (hit[stage - 1]),
            .test_enable(scan_en),
            .gated_clk  (stage_clk[stage])
        );
    end

    // Hit tags
    always_ff @(posedge clk_tp or negedge rst_tp_n) begin
        if (!rst_tp_n) begin
            hit_entered <= 1'b0;
        end else begin
            hit_entered <= hit_in;
        end
    end

    always_ff @(posedge pipeline_clk or negedge rst_tp_n) begin
        if (!rst_tp_n) begin
            hit_tag <= '0;
        end else begin
            hit_tag <= hit[5:0];
        end
    end

    // L0 input register
    logic [15:0] l0_sample;

    always_ff @(posedge stage_clk[0] or negedge rst_tp_n) begin
        if (!rst_tp_n) begin
            l0_sample <= '0;
        end else begin
            l0_sample <= in_sample;
        end
    end

    // L1 linearize
    logic [5:0]  l0_mantissa;
    logic [15:0] l0_charge;

    assign l0_mantissa = l0_sample[5:0];

    always_comb begin
        case (l0_sample[7:6])
            2'd0:    l0_charge = {10'd0, l0_mantissa};
            2'd1:    l0_charge = 16'd64 + {7'd0, l0_mantissa, 3'd0};
            2'd2:    l0_charge = 16'd576 + {4'd0, l0_mantissa, 6'd0};
            default: l0_charge = 16'd4672 + {1'd0, l0_mantissa, 9'd0};
        endcase
    end

    logic [15:0] l1_charge;
    logic [5:0]  l1_tdc;
    logic [1:0]  l1_capid;
    logic [1:0]  l1_depth;

    always_ff @(posedge stage_clk[1] or negedge rst_tp_n) begin
        if (!rst_tp_n) begin
            l1_charge <= '0;
            l1_tdc    <= '0;
            l1_capid  <= '0;
            l1_depth  <= '0;
        end else begin
            l1_charge <= l0_charge;
            l1_tdc    <= l0_sample[13:8];
            l1_capid  <= l0_sample[15:14];
            l1_depth  <= depth_tag;
        end
    end

    // L2 pedestal and clamp
    logic [31:0] l1_pedestal_word;
    logic [7:0]  l1_pedestal;
    logic [16:0] l1_difference;

    assign l1_pedestal_word = pedestal[l1_depth];
    assign l1_pedestal      = l1_pedestal_word[8 * l1_capid +: 8];
    assign l1_difference    = {1'b0, l1_charge} - {9'd0, l1_pedestal};

    logic [15:0] l2_charge;
    logic [5:0]  l2_tdc;
    logic [1:0]  l2_depth;

    always_ff @(posedge stage_clk[2] or negedge rst_tp_n) begin
        if (!rst_tp_n) begin
            l2_charge <= '0;
            l2_tdc    <= '0;
            l2_depth  <= '0;
        end else begin
            l2_charge <= l1_difference[16] ? 16'd0 : l1_difference[15:0];
            l2_tdc    <= l1_tdc;
            l2_depth  <= l1_depth;
        end
    end

    // L3 gain multiply, first half
    // The product is split by gain halves. Bits 4:0 of the low half never carry
    // into bit 5 of the sum, so only its bits 20:5 are kept.
    logic [9:0]  l2_gain;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [20:0] l2_product_low;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [20:0] l2_product_high;

    assign l2_gain         = gain[l2_depth];
    assign l2_product_low  = {5'd0, l2_charge} * {16'd0, l2_gain[4:0]};
    assign l2_product_high = {5'd0, l2_charge} * {16'd0, l2_gain[9:5]};

    // L3 leading one
    // Charges of 4096 and up take T[7] and charges below 32 take T[0]; both
    // leave the fraction at zero, which turns the interpolation into T[i].
    logic [2:0] l2_index;
    logic [2:0] l2_fraction;

    always_comb begin
        l2_index    = 3'd0;
        l2_fraction = 3'd0;
        for (int position = 5; position < 12; position++) begin
            if (l2_charge[position]) begin
                l2_index    = 3'(position - 5);
                l2_fraction = l2_charge[position - 1 -: 3];
            end
        end
        if (l2_charge[15:12] != 4'd0) begin
            l2_index    = 3'd7;
            l2_fraction = 3'd0;
        end
    end

    logic [20:0] l3_product_high;
    logic [15:0] l3_product_low;
    logic [2:0]  l3_index;
    logic [2:0]  l3_fraction;
    logic [5:0]  l3_tdc;
    logic [1:0]  l3_depth;

    always_ff @(posedge stage_clk[3] or negedge rst_tp_n) begin
        if (!rst_tp_n) begin
            l3_product_high <= '0;
            l3_product_low  <= '0;
            l3_index        <= '0;
            l3_fraction     <= '0;
            l3_tdc          <= '0;
            l3_depth        <= '0;
        end else begin
            l3_product_high <= l2_product_high;
            l3_product_low  <= l2_product_low[20:5];
            l3_index        <= l2_index;
            l3_fraction     <= l2_fraction;
            l3_tdc          <= l2_tdc;
            l3_depth        <= l2_depth;
        end
    end

    // L4 multiply done, truncate and saturate
    /* verilator lint_off UNUSEDSIGNAL */
    logic [21:0] l3_product;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [15:0] l3_energy;

    assign l3_product = {1'b0, l3_product_high} + {6'd0, l3_product_low};
    assign l3_energy  = (l3_product[21:19] != 3'd0) ? 16'hFFFF : l3_product[18:3];

    // L4 slew table read
    // Index 7 wraps to T[0] for the upper entry, which is harmless because the
    // fraction is zero there.
    logic [63:0] l3_table;
    logic [2:0]  l3_next_index;

    assign l3_table      = slew[l3_depth];
    assign l3_next_index = l3_index + 3'd1;

    logic [15:0] l4_energy;
    logic [7:0]  l4_slew_low;
    logic [7:0]  l4_slew_high;
    logic [2:0]  l4_fraction;
    logic [5:0]  l4_tdc;
    logic [1:0]  l4_depth;

    always_ff @(posedge stage_clk[4] or negedge rst_tp_n) begin
        if (!rst_tp_n) begin
            l4_energy    <= '0;
            l4_slew_low  <= '0;
            l4_slew_high <= '0;
            l4_fraction  <= '0;
            l4_tdc       <= '0;
            l4_depth     <= '0;
        end else begin
            l4_energy    <= l3_energy;
            l4_slew_low  <= l3_table[8 * l3_index +: 8];
            l4_slew_high <= l3_table[8 * l3_next_index +: 8];
            l4_fraction  <= l3_fraction;
            l4_tdc       <= l3_tdc;
            l4_depth     <= l3_depth;
        end
    end

    // L5 interpolation
    // T[i] + ((T[i+1] - T[i]) * f + 4 >>> 3) equals the unsigned
    // (T[i] * (8 - f) + T[i+1] * f + 4) >> 3, and each bit of f picks T[i] or
    // T[i+1] for one weighted term, so no signed arithmetic is needed.
    logic [7:0]  l4_term_0;
    logic [7:0]  l4_term_1;
    logic [7:0]  l4_term_2;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [10:0] l4_weighted;
    /* verilator lint_on UNUSEDSIGNAL */

    assign l4_term_0   = l4_fraction[0] ? l4_slew_high : l4_slew_low;
    assign l4_term_1   = l4_fraction[1] ? l4_slew_high : l4_slew_low;
    assign l4_term_2   = l4_fraction[2] ? l4_slew_high : l4_slew_low;
    assign l4_weighted = {3'd0, l4_slew_low} + {3'd0, l4_term_0} + {2'd0, l4_term_1, 1'b0} + {1'b0, l4_term_2, 2'b0} + 11'd4;

    logic [15:0] l5_energy;
    logic [7:0]  l5_slew;
    logic [5:0]  l5_tdc;
    logic [1:0]  l5_depth;

    always_ff @(posedge stage_clk[5] or negedge rst_tp_n) begin
        if (!rst_tp_n) begin
            l5_energy <= '0;
            l5_slew   <= '0;
            l5_tdc    <= '0;
            l5_depth  <= '0;
        end else begin
            l5_energy <= l4_energy;
            l5_slew   <= l4_weighted[10:3];
            l5_tdc    <= l4_tdc;
            l5_depth  <= l4_depth;
        end
    end

    // L6 corrected time and window
    logic signed [9:0] l5_time;
    logic signed [9:0] l5_window_lo;
    logic signed [9:0] l5_window_hi;
    logic              l5_no_edge;
    logic              l5_prompt;

    assign l5_time      = $signed({4'd0, l5_tdc}) - $signed({2'd0, l5_slew});
    assign l5_window_lo = {window_lo[l5_depth][8], window_lo[l5_depth]};
    assign l5_window_hi = {window_hi[l5_depth][8], window_hi[l5_depth]};
    assign l5_no_edge   = (l5_tdc[5:1] == 5'b11111);
    assign l5_prompt    = l5_no_edge | ((l5_time >= l5_window_lo) & (l5_time <= l5_window_hi));

    logic [15:0] l6_energy;
    logic        l6_prompt;
    logic        l6_deep;

    always_ff @(posedge stage_clk[6] or negedge rst_tp_n) begin
        if (!rst_tp_n) begin
            l6_energy <= '0;
            l6_prompt <= 1'b0;
            l6_deep   <= 1'b0;
        end else begin
            l6_energy <= l5_energy;
            l6_prompt <= l5_prompt;
            l6_deep   <= l5_prompt & l5_depth[1];
        end
    end

    // L7 frame-hit flag
    logic frame_hit;
    logic first_hit;

    assign first_hit = frame_start | ~frame_hit;

    always_ff @(posedge clk_tp or negedge rst_tp_n) begin
        if (!rst_tp_n) begin
            frame_hit <= 1'b0;
        end else if (frame_start) begin
            frame_hit <= hit[6];
        end else if (hit[6]) begin
            frame_hit <= 1'b1;
        end
    end

    // L7 accumulators
    // The first hit of a frame loads, later hits add; the adder inputs are
    // masked rather than the registers held, so one gate serves all three.
    logic [15:0] prompt_sum;
    logic [15:0] late_sum;
    logic [15:0] deep_sum;
    logic [15:0] prompt_base;
    logic [15:0] late_base;
    logic [15:0] deep_base;
    logic [16:0] prompt_next;
    logic [16:0] late_next;
    logic [16:0] deep_next;

    assign prompt_base = first_hit ? 16'd0 : prompt_sum;
    assign late_base   = first_hit ? 16'd0 : late_sum;
    assign deep_base   = first_hit ? 16'd0 : deep_sum;
    assign prompt_next = {1'b0, prompt_base} + {1'b0, l6_prompt ? l6_energy : 16'd0};
    assign late_next   = {1'b0, late_base} + {1'b0, l6_prompt ? 16'd0 : l6_energy};
    assign deep_next   = {1'b0, deep_base} + {1'b0, l6_deep ? l6_energy : 16'd0};

    always_ff @(posedge stage_clk[7] or negedge rst_tp_n) begin
        if (!rst_tp_n) begin
            prompt_sum <= '0;
            late_sum   <= '0;
            deep_sum   <= '0;
        end else begin
            prompt_sum <= prompt_next[16] ? 16'hFFFF : prompt_next[15:0];
            late_sum   <= late_next[16] ? 16'hFFFF : late_next[15:0];
            deep_sum   <= deep_next[16] ? 16'hFFFF : deep_next[15:0];
        end
    end

    // Sums read as zero without a hit
    assign sum_hit    = frame_hit;
    assign sum_prompt = prompt_sum & {16{frame_hit}};
    assign sum_late   = late_sum & {16{frame_hit}};
    assign sum_deep   = deep_sum & {16{frame_hit}};

endmodule
