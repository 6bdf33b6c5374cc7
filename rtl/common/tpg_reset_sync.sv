// Reset synchronizer: asynchronous assertion, two-flop release, then one
// release register for each region that the reset feeds
module tpg_reset_sync #(
    parameter int COPIES = 1
) (
    input  logic              clk,
    input  logic              rst_in_n,
    input  logic              scan_mode,
    output logic [COPIES-1:0] rst_out_n
);

    logic              stage1;
    logic              stage2;
    logic [COPIES-1:0] release_n;

    // The first stage feeds only the second, so the pair stays a clean
    // synchronizer; the copies after it give each region its own driver.
    always_ff @(posedge clk or negedge rst_in_n) begin
        if (!rst_in_n) begin
            stage1    <= 1'b0;
            stage2    <= 1'b0;
            release_n <= '0;
        end else begin
            stage1    <= 1'b1;
            stage2    <= stage1;
            release_n <= {COPIES{stage2}};
        end
    end

    // Under scan the port drives the reset tree directly, so shifting never resets a flop.
    // A library mux keeps each bypass one glitch-free cell rather than gates chosen by synthesis.
    for (genvar copy = 0; copy < COPIES; copy++) begin : g_copy
        sg13g2_mux2_1 u_bypass (
            .A0(release_n[copy]),
            .A1(rst_in_n),
            .S (scan_mode),
            .X (rst_out_n[copy])
        );
    end

endmodule
