// Reset synchronizer: asynchronous assertion, two-flop release
module tpg_reset_sync (
    input  logic clk,
    input  logic rst_in_n,
    input  logic scan_mode,
    output logic rst_out_n
);

    logic stage1;
    logic stage2;

    always_ff @(posedge clk or negedge rst_in_n) begin
        if (!rst_in_n) begin
            stage1 <= 1'b0;
            stage2 <= 1'b0;
        end else begin
            stage1 <= 1'b1;
            stage2 <= stage1;
        end
    end

    // Under scan the port drives the reset tree directly, so shifting never resets a flop.
    // A library mux keeps the bypass one glitch-free cell rather than gates chosen by synthesis.
    sg13g2_mux2_1 u_bypass (
        .A0(stage2),
        .A1(rst_in_n),
        .S (scan_mode),
        .X (rst_out_n)
    );

endmodule
