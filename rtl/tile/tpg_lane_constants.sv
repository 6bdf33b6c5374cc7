// Channel constants of one lane: four depths of PEDESTAL, GAIN, SLEW_LO and SLEW_HI
//
// The flops sit behind two levels of clock gates. The lane gate opens only for
// a configuration write to this lane and feeds one gate per 32-bit word, so the
// word gates see no clock edges between writes. Read-back is a plain mux on the
// tile's registered read address.
module tpg_lane_constants (
    input  logic             clk_tp,
    input  logic             rst_tp_n,
    input  logic             scan_en,

    input  logic             write,
    input  logic [3:0]       write_addr,
    input  logic [31:0]      write_data,

    input  logic [3:0]       read_addr,
    output logic [31:0]      read_data,

    output logic [3:0][31:0] pedestal,
    output logic [3:0][9:0]  gain,
    output logic [3:0][7:0]  threshold,
    output logic [3:0][63:0] slew
);

    localparam logic [31:0] PEDESTAL_RESET  = 32'h04040404;
    localparam logic [9:0]  GAIN_RESET      = 10'h100;
    localparam logic [7:0]  THRESHOLD_RESET = 8'h08;

    logic lane_clk;

    tpg_clock_gate u_lane_gate (
        .clk        (clk_tp),
        .enable     (write),
        .test_enable(scan_en),
        .gated_clk  (lane_clk)
    );

    for (genvar depth = 0; depth < 4; depth++) begin : g_depth
        logic [3:0]  word_write;
        logic [3:0]  word_clk;
        logic [31:0] pedestal_word;
        logic [9:0]  gain_field;
        logic [7:0]  threshold_field;
        logic [31:0] slew_lo_word;
        logic [31:0] slew_hi_word;

        for (genvar word = 0; word < 4; word++) begin : g_word
            assign word_write[word] = write & (write_addr == 4'(4 * depth + word));

            tpg_clock_gate u_word_gate (
                .clk        (lane_clk),
                .enable     (word_write[word]),
                .test_enable(scan_en),
                .gated_clk  (word_clk[word])
            );
        end

        // PEDESTAL
        always_ff @(posedge word_clk[0] or negedge rst_tp_n) begin
            if (!rst_tp_n) begin
                pedestal_word <= PEDESTAL_RESET;
            end else begin
                pedestal_word <= write_data;
            end
        end

        // GAIN and threshold
        always_ff @(posedge word_clk[1] or negedge rst_tp_n) begin
            if (!rst_tp_n) begin
                gain_field      <= GAIN_RESET;
                threshold_field <= THRESHOLD_RESET;
            end else begin
                gain_field      <= write_data[9:0];
                threshold_field <= write_data[23:16];
            end
        end

        // SLEW_LO
        always_ff @(posedge word_clk[2] or negedge rst_tp_n) begin
            if (!rst_tp_n) begin
                slew_lo_word <= '0;
            end else begin
                slew_lo_word <= write_data;
            end
        end

        // SLEW_HI
        always_ff @(posedge word_clk[3] or negedge rst_tp_n) begin
            if (!rst_tp_n) begin
                slew_hi_word <= '0;
            end else begin
                slew_hi_word <= write_data;
            end
        end

        assign pedestal[depth]  = pedestal_word;
        assign gain[depth]      = gain_field;
        assign threshold[depth] = threshold_field;
        assign slew[depth]      = {slew_hi_word, slew_lo_word};
    end

    // Read-back
    always_comb begin
        case (read_addr[1:0])
            2'd0:    read_data = pedestal[read_addr[3:2]];
            2'd1:    read_data = {8'd0, threshold[read_addr[3:2]], 6'd0, gain[read_addr[3:2]]};
            2'd2:    read_data = slew[read_addr[3:2]][31:0];
            default: read_data = slew[read_addr[3:2]][63:32];
        endcase
    end

endmodule
