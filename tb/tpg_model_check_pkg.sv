// Hand-worked cases for the reference model, run at time zero by every bench run
package tpg_model_check_pkg;

    import tpg_model_pkg::*;

    int errors;

    function automatic void expect_value(string what, longint actual, longint expected);
        if (actual != expected) begin
            errors++;
            $display("MODEL ERROR %s: got %0d, expected %0d", what, actual, expected);
        end
    endfunction

    function automatic logic [63:0] slew_table(int t0, int t1, int t2, int t3, int t4, int t5, int t6, int t7);
        return {8'(t7), 8'(t6), 8'(t5), 8'(t4), 8'(t3), 8'(t2), 8'(t1), 8'(t0)};
    endfunction

    function automatic int check_model();
        logic [63:0] table_a;
        logic [63:0] table_b;
        logic [31:0] constants [4];
        logic [15:0] samples [DEPTHS];
        config_t cfg;
        tower_sums_t sums;
        logic [31:0] word;

        errors = 0;

        // Linearization at the range boundaries
        expect_value("linearize 0x00", linearize(8'h00), 0);
        expect_value("linearize 0x3F", linearize(8'h3F), 63);
        expect_value("linearize 0x40", linearize(8'h40), 64);
        expect_value("linearize 0x7F", linearize(8'h7F), 568);
        expect_value("linearize 0x80", linearize(8'h80), 576);
        expect_value("linearize 0xBF", linearize(8'hBF), 4608);
        expect_value("linearize 0xC0", linearize(8'hC0), 4672);
        expect_value("linearize 0xFF", linearize(8'hFF), 36928);

        // Pedestal clamp and gain
        expect_value("pedestal clamp", subtract_pedestal(16'd3, 8'd4), 0);
        expect_value("pedestal equal", subtract_pedestal(16'd4, 8'd4), 0);
        expect_value("pedestal 255", subtract_pedestal(16'd36928, 8'd255), 36673);
        expect_value("unit gain", apply_gain(16'd1000, 10'h100), 1000);
        expect_value("gain truncation", apply_gain(16'd3, 10'h155), 3);
        expect_value("gain 1023 at 64", apply_gain(16'd64, 10'd1023), 255);
        expect_value("largest product saturates", apply_gain(16'd36928, 10'd1023), 65535);
        expect_value("product just below saturation", apply_gain(16'd16384, 10'd1023), 65472);
        expect_value("product at saturation", apply_gain(16'd16448, 10'd1020), 65535);

        // Slew, the worked example and every leading-one position
        table_a = slew_table(0, 0, 0, 20, 12, 0, 0, 0);
        expect_value("slew worked example", slew_of(16'h01A0, table_a), 15);

        table_b = slew_table(5, 13, 40, 40, 20, 200, 0, 255);
        expect_value("slew charge 0", slew_of(16'h0000, table_b), 5);
        expect_value("slew p=0", slew_of(16'h0001, table_b), 5);
        expect_value("slew p=1", slew_of(16'h0003, table_b), 5);
        expect_value("slew p=2", slew_of(16'h0007, table_b), 5);
        expect_value("slew p=3", slew_of(16'h000F, table_b), 5);
        expect_value("slew p=4", slew_of(16'h001F, table_b), 5);
        expect_value("slew p=5 f=0", slew_of(16'h0020, table_b), 5);
        expect_value("slew p=5 f=4", slew_of(16'h0030, table_b), 9);
        expect_value("slew p=5 f=7", slew_of(16'h003F, table_b), 12);
        expect_value("slew p=6 f=1", slew_of(16'h0048, table_b), 16);
        expect_value("slew p=7 f=7", slew_of(16'h00F0, table_b), 40);
        expect_value("slew p=8 f=5", slew_of(16'h01A0, table_b), 28);
        expect_value("slew p=9 f=5", slew_of(16'h0370, table_b), 133);
        expect_value("slew p=10 f=4", slew_of(16'h0600, table_b), 100);
        expect_value("slew p=11 f=7", slew_of(16'h0FFF, table_b), 223);
        expect_value("slew p=12", slew_of(16'h1000, table_b), 255);
        expect_value("slew p=13", slew_of(16'h3FFF, table_b), 255);
        expect_value("slew p=14", slew_of(16'h4000, table_b), 255);
        expect_value("slew p=15", slew_of(16'hFFFF, table_b), 255);

        // Half-way cases round up, also for a falling table
        expect_value("slew +0.5", slew_of(16'h0030, slew_table(0, 1, 0, 0, 0, 0, 0, 0)), 1);
        expect_value("slew -0.5", slew_of(16'h0030, slew_table(1, 0, 0, 0, 0, 0, 0, 0)), 1);
        expect_value("slew -0.625", slew_of(16'h0034, slew_table(1, 0, 0, 0, 0, 0, 0, 0)), 0);
        expect_value("slew full swing", slew_of(16'h003F, slew_table(255, 0, 0, 0, 0, 0, 0, 0)), 32);

        // Steering
        expect_value("prompt at lo", is_prompt(6'd10, 8'd10, 32'h0018_0000), 1);
        expect_value("prompt at hi", is_prompt(6'd34, 8'd10, 32'h0018_0000), 1);
        expect_value("late above hi", is_prompt(6'd35, 8'd10, 32'h0018_0000), 0);
        expect_value("early is late", is_prompt(6'd9, 8'd10, 32'h0018_0000), 0);
        expect_value("no edge 62", is_prompt(6'd62, 8'd200, 32'h0018_0000), 1);
        expect_value("no edge 63", is_prompt(6'd63, 8'd0, 32'h0000_0001), 1);
        expect_value("negative window", is_prompt(6'd0, 8'd255, {7'd0, 9'h1FF, 7'd0, 9'h100}), 1);
        expect_value("most negative time", is_prompt(6'd0, 8'd255, {7'd0, 9'h101, 7'd0, 9'h101}), 1);
        expect_value("just below lo", is_prompt(6'd0, 8'd255, {7'd0, 9'h1FF, 7'd0, 9'h102}), 0);
        expect_value("empty window", is_prompt(6'd5, 8'd0, {7'd0, 9'd4, 7'd0, 9'd6}), 0);
        expect_value("empty window no edge", is_prompt(6'd62, 8'd0, {7'd0, 9'd4, 7'd0, 9'd6}), 1);

        // One sample at the reset constants: 0x50 is 192, less pedestal 4, prompt at t = 10
        constants = '{PEDESTAL_RESET, GAIN_RESET, SLEW_RESET, SLEW_RESET};
        expect_value("reset constants energy", process_sample(16'h8A50, constants, WINDOW_RESET).energy, 188);
        expect_value("reset constants prompt", process_sample(16'h8A50, constants, WINDOW_RESET).prompt, 1);
        expect_value("threshold code is not a hit", process_sample(16'h0008, constants, WINDOW_RESET).hit, 0);
        expect_value("one above threshold is a hit", process_sample(16'h0009, constants, WINDOW_RESET).hit, 1);
        constants[WORD_GAIN] = 32'h00FF_03FF;
        expect_value("threshold 255 masks", process_sample(16'h00FF, constants, WINDOW_RESET).hit, 0);

        // Tower sums: deep takes prompt energy of depths 2 and 3 only
        cfg = default_config();
        samples = '{16'h0A50, 16'h1E50, 16'h0A50, 16'h0A08};
        sums = tower_sums(samples, cfg, 5);
        expect_value("sums hit", sums.hit, 1);
        expect_value("sums prompt", sums.prompt, 376);
        expect_value("sums late", sums.late, 188);
        expect_value("sums deep", sums.deep, 188);

        // Sums saturate at 16 bits
        for (int d = 0; d < DEPTHS; d++)
            cfg.channel[4*7 + d][WORD_GAIN] = 32'h0008_03FF;
        samples = '{16'h0AFF, 16'h1EFF, 16'h0AFF, 16'h3EFF};
        sums = tower_sums(samples, cfg, 7);
        expect_value("saturated prompt", sums.prompt, 65535);
        expect_value("saturated deep", sums.deep, 65535);
        expect_value("saturated late", sums.late, 65535);

        // Finishing and word layout
        sums = '{hit: 1, prompt: 16'd1024, late: 16'd0, deep: 16'd300};
        word = stream_word(sums, 0, 2, 1, 8'hA5, 32'h0000_4000);
        expect_value("et saturates", word[9:0], 1023);
        expect_value("sat bit", word[23], 1);
        expect_value("deep et saturates", word[17:10], 255);
        expect_value("word index", word[21:20], 2);
        expect_value("gap bit", word[22], 1);
        expect_value("frame number", word[31:24], 8'hA5);
        expect_value("no late energy", word[18], 0);

        sums = '{hit: 1, prompt: 16'd1023, late: 16'd0, deep: 16'd0};
        word = stream_word(sums, 0, 0, 0, 8'd0, 32'h0);
        expect_value("et 1023 unsaturated", word[23], 0);

        sums = '{hit: 1, prompt: 16'hFFFF, late: 16'd0, deep: 16'hFFFF};
        word = stream_word(sums, 0, 0, 0, 8'd0, 32'h0000_00FF);
        expect_value("shift 15 et", word[9:0], 1);
        expect_value("shift 15 deep et", word[17:10], 1);
        expect_value("shift 15 not saturated", word[23], 0);

        sums = '{hit: 1, prompt: 16'd0, late: 16'd1, deep: 16'd0};
        word = stream_word(sums, 0, 0, 0, 8'd0, 32'h0000_FF00);
        expect_value("late without prompt", word[18], 1);
        sums = '{hit: 1, prompt: 16'd256, late: 16'd64, deep: 16'd0};
        word = stream_word(sums, 0, 0, 0, 8'd0, 32'h0000_4000);
        expect_value("late equal to fraction", word[18], 0);
        sums = '{hit: 1, prompt: 16'd256, late: 16'd65, deep: 16'd0};
        word = stream_word(sums, 0, 0, 0, 8'd0, 32'h0000_4000);
        expect_value("late above fraction", word[18], 1);
        sums = '{hit: 1, prompt: 16'hFFFF, late: 16'hFFFF, deep: 16'd0};
        word = stream_word(sums, 0, 0, 0, 8'd0, 32'h0000_FF00);
        expect_value("late at full scale", word[18], 1);

        sums = '{hit: 1, prompt: 16'd500, late: 16'd500, deep: 16'd500};
        expect_value("lost word", stream_word(sums, 1, 3, 0, 8'h07, FINISH_RESET), 32'h0738_0000);

        // Register map decode
        expect_value("channel 95 address", channel_of(channel_address(23, 3, 3)), 95);
        expect_value("last channel word", channel_address(23, 3, 3), 16'h15FC);
        expect_value("0x1600 unmapped", is_mapped(16'h1600), 0);
        expect_value("0x0014 unmapped", is_mapped(16'h0014), 0);
        expect_value("misaligned", is_mapped(16'h0002), 0);
        expect_value("status read-only", is_writable(ADDR_STATUS), 0);
        expect_value("gain bits", stored_bits(channel_address(3, 1, WORD_GAIN)), 32'h00FF_03FF);

        return errors;
    endfunction

endpackage
