// Capture and compression registers of one tower. Both load only for frames
// in which the tower has a hit, so an empty frame clocks neither.
module tpg_tower_finish (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        capture_enable,
    input  logic [15:0] sum_prompt,
    input  logic [15:0] sum_late,
    input  logic [15:0] sum_deep,
    input  logic        compress_enable,
    input  logic [3:0]  prompt_shift,
    input  logic [3:0]  deep_shift,
    input  logic [7:0]  late_fraction,
    output logic [9:0]  et,
    output logic        saturated,
    output logic [7:0]  deep_et,
    output logic [15:0] late,
    output logic [15:0] late_limit
);

    logic        capture_clock;
    logic        compress_clock;
    logic [15:0] captured_prompt;
    logic [15:0] captured_late;
    logic [15:0] captured_deep;
    logic [15:0] prompt_shifted;
    logic [15:0] deep_shifted;
    logic        prompt_over;
    logic        deep_over;
    logic [9:0]  et_next;
    logic [7:0]  deep_et_next;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [23:0] late_product;
    /* verilator lint_on UNUSEDSIGNAL */

    // capture
    tpg_clock_gate u_capture_gate (
        .clk        (clk),
        .enable     (capture_enable),
        .test_enable(scan_en),
        .gated_clk  (capture_clock)
    );

    always_ff @(posedge capture_clock or negedge rst_n) begin
        if (!rst_n) begin
            captured_prompt <= 16'd0;
            captured_late   <= 16'd0;
            captured_deep   <= 16'd0;
        end else begin
            captured_prompt <= sum_prompt;
            captured_late   <= sum_late;
            captured_deep   <= sum_deep;
        end
    end

    // Et and deep Et
    assign prompt_shifted = captured_prompt >> prompt_shift;
    assign deep_shifted   = captured_deep >> deep_shift;
    assign prompt_over    = |prompt_shifted[15:10];
    assign deep_over      = |deep_shifted[15:8];
    assign et_next        = prompt_over ? 10'h3FF : prompt_shifted[9:0];
    assign deep_et_next   = deep_over ? 8'hFF : deep_shifted[7:0];

    // late * 256 > P holds exactly when late > P[23:8], so only the upper
    // 16 bits of the product are kept for the compare
    assign late_product = {8'd0, captured_prompt} * {16'd0, late_fraction};

    // compression
    tpg_clock_gate u_compress_gate (
        .clk        (clk),
        .enable     (compress_enable),
        .test_enable(scan_en),
        .gated_clk  (compress_clock)
    );

    always_ff @(posedge compress_clock or negedge rst_n) begin
        if (!rst_n) begin
            et         <= 10'd0;
            saturated  <= 1'b0;
            deep_et    <= 8'd0;
            late       <= 16'd0;
            late_limit <= 16'd0;
        end else begin
            et         <= et_next;
            saturated  <= prompt_over;
            deep_et    <= deep_et_next;
            late       <= captured_late;
            late_limit <= late_product[23:8];
        end
    end

endmodule
