// Kermanshah-TPG reference model: register map, lane arithmetic, tower finishing and stream words
package tpg_model_pkg;

    localparam int LINKS    = 12;
    localparam int TOWERS   = 24;
    localparam int DEPTHS   = 4;
    localparam int STREAMS  = 6;
    localparam int CHANNELS = 96;

    // Register map
    localparam logic [15:0] ADDR_ID       = 16'h0000;
    localparam logic [15:0] ADDR_CONTROL  = 16'h0004;
    localparam logic [15:0] ADDR_STATUS   = 16'h0008;
    localparam logic [15:0] ADDR_DROPPED  = 16'h000C;
    localparam logic [15:0] ADDR_FINISH   = 16'h0010;
    localparam logic [15:0] ADDR_WINDOW0  = 16'h0020;
    localparam logic [15:0] ADDR_BIST_CONTROL   = 16'h0040;
    localparam logic [15:0] ADDR_BIST_STATUS    = 16'h0044;
    localparam logic [15:0] ADDR_BIST_FAIL_BITS = 16'h0048;
    localparam logic [15:0] ADDR_BIST_FAIL_WORD = 16'h004C;
    localparam logic [15:0] ADDR_CHANNELS = 16'h1000;

    localparam logic [31:0] ID_VALUE       = 32'h5450_4701;
    localparam logic [31:0] CONTROL_RESET  = 32'h0000_0FFF;
    localparam logic [31:0] FINISH_RESET   = 32'h0000_4022;
    localparam logic [31:0] WINDOW_RESET   = 32'h0018_0000;
    localparam logic [31:0] PEDESTAL_RESET = 32'h0404_0404;
    localparam logic [31:0] GAIN_RESET     = 32'h0008_0100;
    localparam logic [31:0] SLEW_RESET     = 32'h0000_0000;
    localparam logic [31:0] BIST_CONTROL_RESET = 32'h0000_0000;

    localparam logic [31:0] CONTROL_RESYNC = 32'h0001_0000;

    localparam int WORD_PEDESTAL = 0;
    localparam int WORD_GAIN     = 1;
    localparam int WORD_SLEW_LO  = 2;
    localparam int WORD_SLEW_HI  = 3;

    typedef struct {
        logic [31:0] channel [CHANNELS][4];
        logic [31:0] window [DEPTHS];
        logic [31:0] finish;
        logic [31:0] control;
        logic [31:0] bist_control;
    } config_t;

    typedef struct packed {
        logic        hit;
        logic [15:0] prompt;
        logic [15:0] late;
        logic [15:0] deep;
    } tower_sums_t;

    typedef struct {
        logic [15:0] sample [TOWERS][DEPTHS];
        bit          lost [TOWERS];
        bit          gap;
        logic [7:0]  frame;
    } frame_in_t;

    typedef struct {
        logic [31:0] word [STREAMS][4];
    } frame_out_t;

    function automatic config_t default_config();
        config_t cfg;
        for (int c = 0; c < CHANNELS; c++) begin
            cfg.channel[c][WORD_PEDESTAL] = PEDESTAL_RESET;
            cfg.channel[c][WORD_GAIN]     = GAIN_RESET;
            cfg.channel[c][WORD_SLEW_LO]  = SLEW_RESET;
            cfg.channel[c][WORD_SLEW_HI]  = SLEW_RESET;
        end
        for (int d = 0; d < DEPTHS; d++)
            cfg.window[d] = WINDOW_RESET;
        cfg.finish  = FINISH_RESET;
        cfg.control = CONTROL_RESET;
        cfg.bist_control = BIST_CONTROL_RESET;
        return cfg;
    endfunction

    // Address decode

    function automatic bit is_channel_address(logic [15:0] addr);
        return addr[1:0] == 2'b00 && addr >= ADDR_CHANNELS && addr < 16'h1600;
    endfunction

    function automatic bit is_window_address(logic [15:0] addr);
        return addr[1:0] == 2'b00 && addr >= ADDR_WINDOW0 && addr <= 16'h002C;
    endfunction

    function automatic bit is_mapped(logic [15:0] addr);
        if (addr[1:0] != 2'b00)
            return 0;
        if (is_channel_address(addr) || is_window_address(addr))
            return 1;
        return addr inside {ADDR_ID, ADDR_CONTROL, ADDR_STATUS, ADDR_DROPPED, ADDR_FINISH, ADDR_BIST_CONTROL,
                            ADDR_BIST_STATUS, ADDR_BIST_FAIL_BITS, ADDR_BIST_FAIL_WORD};
    endfunction

    function automatic bit is_writable(logic [15:0] addr);
        return is_mapped(addr) && !(addr inside {ADDR_ID, ADDR_STATUS, ADDR_DROPPED, ADDR_BIST_STATUS,
                                                 ADDR_BIST_FAIL_BITS, ADDR_BIST_FAIL_WORD});
    endfunction

    // Bits that hold state, which are also the bits that read back
    function automatic logic [31:0] stored_bits(logic [15:0] addr);
        if (is_channel_address(addr))
            return addr[3:2] == 2'(WORD_GAIN) ? 32'h00FF_03FF : 32'hFFFF_FFFF;
        if (is_window_address(addr))
            return 32'h01FF_01FF;
        case (addr)
            ADDR_CONTROL: return 32'h0000_0FFF;
            ADDR_FINISH:  return 32'h0000_FFFF;
            ADDR_BIST_CONTROL: return 32'h7300_FFF7;
            default:      return 32'h0;
        endcase
    endfunction

    function automatic int channel_of(logic [15:0] addr);
        int offset = int'(addr - ADDR_CHANNELS);
        return 4 * (offset / 'h40) + (offset % 'h40) / 'h10;
    endfunction

    function automatic logic [15:0] channel_address(int tower, int depth, int word);
        return ADDR_CHANNELS + 16'(tower * 'h40 + depth * 'h10 + word * 4);
    endfunction

    // Value of a read-write register; ID, STATUS, DROPPED and the memory test's status words are the caller's
    function automatic logic [31:0] register_value(config_t cfg, logic [15:0] addr);
        if (is_channel_address(addr))
            return cfg.channel[channel_of(addr)][addr[3:2]];
        if (is_window_address(addr))
            return cfg.window[addr[3:2]];
        case (addr)
            ADDR_ID:      return ID_VALUE;
            ADDR_CONTROL: return cfg.control;
            ADDR_FINISH:  return cfg.finish;
            ADDR_BIST_CONTROL: return cfg.bist_control;
            default:      return 32'h0;
        endcase
    endfunction

    function automatic void register_write(ref config_t cfg, input logic [15:0] addr, input logic [31:0] data);
        logic [31:0] value = data & stored_bits(addr);
        if (!is_writable(addr))
            return;
        if (is_channel_address(addr))
            cfg.channel[channel_of(addr)][addr[3:2]] = value;
        else if (is_window_address(addr))
            cfg.window[addr[3:2]] = value;
        else if (addr == ADDR_CONTROL)
            cfg.control = value;
        else if (addr == ADDR_FINISH)
            cfg.finish = value;
        else if (addr == ADDR_BIST_CONTROL)
            cfg.bist_control = value;
    endfunction

    // Lane arithmetic

    function automatic bit is_hit(logic [7:0] qie, logic [7:0] threshold);
        return qie > threshold;
    endfunction

    function automatic logic [15:0] linearize(logic [7:0] qie);
        logic [1:0] range = qie[7:6];
        logic [15:0] mantissa = 16'(qie[5:0]);
        case (range)
            2'd0:    return mantissa;
            2'd1:    return 16'd64 + (mantissa << 3);
            2'd2:    return 16'd576 + (mantissa << 6);
            default: return 16'd4672 + (mantissa << 9);
        endcase
    endfunction

    function automatic logic [15:0] subtract_pedestal(logic [15:0] charge, logic [7:0] pedestal);
        return charge > 16'(pedestal) ? charge - 16'(pedestal) : 16'd0;
    endfunction

    function automatic logic [15:0] apply_gain(logic [15:0] q2, logic [9:0] gain);
        logic [25:0] product = 26'(q2) * 26'(gain);
        logic [17:0] scaled = product[25:8];
        return scaled > 18'd65535 ? 16'hFFFF : scaled[15:0];
    endfunction

    function automatic int leading_one(logic [15:0] value);
        for (int p = 15; p >= 0; p--)
            if (value[p])
                return p;
        return -1;
    endfunction

    function automatic logic [7:0] slew_of(logic [15:0] q2, logic [63:0] table_entries);
        int p = leading_one(q2);
        int index = p - 5;
        int fraction;
        int low;
        int high;
        int step;
        if (q2 == 0 || index < 0)
            return table_entries[7:0];
        if (index >= 7)
            return table_entries[63:56];
        fraction = int'(((32'(q2) << 3) >> p) & 7);
        low  = int'(table_entries[8*index +: 8]);
        high = int'(table_entries[8*(index+1) +: 8]);
        step = ((high - low) * fraction + 4) >>> 3;
        return 8'(low + step);
    endfunction

    function automatic int signed_9(logic [8:0] value);
        return int'($signed(value));
    endfunction

    // Prompt when the corrected time is inside the depth's window or no edge was found
    function automatic bit is_prompt(logic [5:0] tdc, logic [7:0] slew, logic [31:0] window);
        int corrected;
        if (tdc >= 6'd62)
            return 1;
        corrected = int'(tdc) - int'(slew);
        return corrected >= signed_9(window[8:0]) && corrected <= signed_9(window[24:16]);
    endfunction

    function automatic logic [15:0] add_saturate(logic [15:0] a, logic [15:0] b);
        logic [16:0] sum = 17'(a) + 17'(b);
        return sum[16] ? 16'hFFFF : sum[15:0];
    endfunction

    // Sample contribution

    typedef struct packed {
        logic        hit;
        logic        prompt;
        logic [15:0] energy;
        logic [7:0]  slew;
    } sample_result_t;

    function automatic sample_result_t process_sample(logic [15:0] sample, logic [31:0] constants [4],
                                                      logic [31:0] window);
        sample_result_t result;
        logic [7:0]  qie   = sample[7:0];
        logic [5:0]  tdc   = sample[13:8];
        logic [1:0]  capid = sample[15:14];
        logic [15:0] q2;

        result = '0;
        result.hit = is_hit(qie, constants[WORD_GAIN][23:16]);
        if (!result.hit)
            return result;

        q2 = subtract_pedestal(linearize(qie), constants[WORD_PEDESTAL][8*capid +: 8]);
        result.energy = apply_gain(q2, constants[WORD_GAIN][9:0]);
        result.slew   = slew_of(q2, {constants[WORD_SLEW_HI], constants[WORD_SLEW_LO]});
        result.prompt = is_prompt(tdc, result.slew, window);
        return result;
    endfunction

    function automatic tower_sums_t tower_sums(logic [15:0] sample [DEPTHS], config_t cfg, int tower);
        tower_sums_t sums = '0;
        for (int d = 0; d < DEPTHS; d++) begin
            sample_result_t result = process_sample(sample[d], cfg.channel[4*tower + d], cfg.window[d]);
            if (!result.hit)
                continue;
            sums.hit = 1;
            if (result.prompt) begin
                sums.prompt = add_saturate(sums.prompt, result.energy);
                if (d >= 2)
                    sums.deep = add_saturate(sums.deep, result.energy);
            end else begin
                sums.late = add_saturate(sums.late, result.energy);
            end
        end
        return sums;
    endfunction

    // Tower finishing and the stream word

    function automatic logic [31:0] stream_word(tower_sums_t sums, bit lost, int k, bit gap, logic [7:0] frame,
                                                logic [31:0] finish);
        logic [3:0]  pshift = finish[3:0];
        logic [3:0]  dshift = finish[7:4];
        logic [7:0]  fraction = finish[15:8];
        logic [15:0] prompt_shifted;
        logic [15:0] deep_shifted;
        logic [9:0]  et;
        logic [7:0]  deep_et;
        logic        saturated;
        logic        late_flag;

        if (lost)
            sums = '0;

        prompt_shifted = sums.prompt >> pshift;
        deep_shifted   = sums.deep >> dshift;
        saturated = prompt_shifted > 16'd1023;
        et        = saturated ? 10'd1023 : prompt_shifted[9:0];
        deep_et   = deep_shifted > 16'd255 ? 8'd255 : deep_shifted[7:0];
        late_flag = {sums.late, 8'd0} > 24'(fraction) * 24'(sums.prompt);

        return {frame, saturated, gap, 2'(k), lost, late_flag, deep_et, et};
    endfunction

    function automatic frame_out_t frame_words(frame_in_t in, config_t cfg);
        frame_out_t out;
        for (int t = 0; t < TOWERS; t++) begin
            tower_sums_t sums = in.lost[t] ? '0 : tower_sums(in.sample[t], cfg, t);
            out.word[t / 4][t % 4] = stream_word(sums, in.lost[t], t % 4, in.gap, in.frame, cfg.finish);
        end
        return out;
    endfunction

    // One tower's word, for checks that follow a single tower
    function automatic logic [31:0] tower_word(frame_in_t in, config_t cfg, int tower);
        tower_sums_t sums = in.lost[tower] ? '0 : tower_sums(in.sample[tower], cfg, tower);
        return stream_word(sums, in.lost[tower], tower % 4, in.gap, in.frame, cfg.finish);
    endfunction

endpackage
