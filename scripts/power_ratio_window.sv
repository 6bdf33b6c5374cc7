// Activity dump of the design over a steady window of a testbench run
`timescale 1ns / 1ps

module power_ratio_window;

    string file_name;
    int    settle_cycles = 160;
    int    window_cycles = 2000;

    initial begin
        if ($value$plusargs("power_vcd=%s", file_name)) begin
            void'($value$plusargs("power_settle=%d", settle_cycles));
            void'($value$plusargs("power_cycles=%d", window_cycles));

            // Traffic starts with the first valid stream word after the reset
            @(posedge tpg_tb.stream_valid[0]);
            repeat (settle_cycles) @(posedge tpg_tb.clk_tp);

            $dumpfile(file_name);
            $dumpvars(0, tpg_tb.dut);
            $display("POWER window_start_ns %0d", longint'($realtime));
            repeat (window_cycles) @(posedge tpg_tb.clk_tp);
            $dumpoff;
            $dumpflush;
            $display("POWER window_end_ns %0d", longint'($realtime));
        end
    end

endmodule
