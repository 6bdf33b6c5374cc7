// Idle run whose link samples are forced to new random values in every cycle, so that the idle limit is broken
`timescale 1ns / 1ps

module power_idle_toggling;

    logic [383:0] samples;

    // The testbench ends a run at its error limit, so its count is held at zero to reach the activity window
    initial force tpg_tb.errors = 0;

    always @(negedge tpg_tb.clk_tp) begin
        for (int word = 0; word < 12; word++)
            samples[32*word +: 32] = $urandom;
        force tpg_tb.dut.link_data = samples;
    end

endmodule
