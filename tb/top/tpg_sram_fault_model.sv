// Link SRAM model for the memory test bench, with one fault that the bench places
`timescale 1ns / 1ps

package tpg_sram_fault_pkg;

    localparam int SRAMS = 12;
    localparam int WORDS = 256;

    typedef enum int {
        FAULT_NONE,
        FAULT_STUCK,
        FAULT_TRANSITION,
        FAULT_DECODER,
        FAULT_COUPLING,
        FAULT_A_ADDRESS_PIN,
        FAULT_B_ADDRESS_PIN,
        FAULT_A_DATA_PIN,
        FAULT_A_ENABLE_PIN
    } fault_kind_t;

    typedef enum int {
        COUPLING_IDEMPOTENT,
        COUPLING_INVERSION,
        COUPLING_STATE
    } coupling_t;

    // Cell faults name the victim by address and bit. A transition fault keeps the cell from rising
    // (value 0) or from falling (value 1). A decoder fault sends the address to the row of
    // aggressor_address. A coupling fault is sensitized by a rise or fall of the aggressor
    // (rising), or by its state (state), and then sets the victim to value or inverts it. A pin
    // fault holds pin bit bit_index at value.
    typedef struct {
        fault_kind_t kind;
        int          sram;
        int          address;
        int          bit_index;
        bit          value;
        int          aggressor_address;
        int          aggressor_bit;
        coupling_t   coupling;
        bit          rising;
        bit          state;
    } fault_t;

    typedef struct {
        int          sram;
        bit          write;
        int          address;
        logic [31:0] data;
        realtime     at;
    } operation_t;

    fault_t      fault = '{kind: FAULT_NONE, sram: -1, default: 0};
    int unsigned fill_seed;
    int unsigned fill_generation;
    operation_t  operations [$];
    string       violations [$];
    bit          instance_seen [SRAMS];

    // Contents that stand for the undefined state of the array at the start of a case
    function automatic logic [31:0] fill_word(int unsigned seed, int sram, int address);
        int unsigned x = seed ^ (32'h9E37_79B9 * (sram + 1)) ^ (32'h85EB_CA6B * (address + 1));
        x ^= x >> 16;
        x *= 32'h7FEB_352D;
        x ^= x >> 15;
        x *= 32'h846C_A68B;
        x ^= x >> 16;
        return x;
    endfunction

    function automatic int row_of(fault_t f, bit active, int address);
        if (active && f.kind == FAULT_DECODER && address == f.address)
            return f.aggressor_address;
        return address;
    endfunction

    // Coupling effects after a write changed word `row` from `previous`
    function automatic void couple(ref logic [31:0] memory [WORDS], input fault_t f, input int row,
                                   input logic [31:0] previous);
        logic aggressor_old, aggressor_new;
        if (f.kind != FAULT_COUPLING)
            return;
        if (f.coupling == COUPLING_STATE) begin
            if (memory[f.aggressor_address][f.aggressor_bit] === f.state)
                memory[f.address][f.bit_index] = f.value;
            return;
        end
        if (row != f.aggressor_address)
            return;
        aggressor_old = previous[f.aggressor_bit];
        aggressor_new = memory[row][f.aggressor_bit];
        if (aggressor_old === !f.rising && aggressor_new === f.rising) begin
            if (f.coupling == COUPLING_IDEMPOTENT)
                memory[f.address][f.bit_index] = f.value;
            else
                memory[f.address][f.bit_index] = !memory[f.address][f.bit_index];
        end
    endfunction

    function automatic void array_fill(ref logic [31:0] memory [WORDS], input fault_t f, input bit active,
                                       input int unsigned seed, input int sram);
        for (int a = 0; a < WORDS; a++)
            memory[a] = fill_word(seed, sram, a);
        if (active && f.kind == FAULT_COUPLING && f.coupling == COUPLING_STATE)
            couple(memory, f, f.aggressor_address, memory[f.aggressor_address]);
    endfunction

    // A write through port A as the faulty array takes it
    function automatic void array_write(ref logic [31:0] memory [WORDS], input fault_t f, input bit active,
                                        input logic [7:0] address, input logic [31:0] data,
                                        input logic [31:0] mask);
        int          row;
        logic [31:0] previous;
        logic [31:0] after;

        if (active && f.kind == FAULT_A_ENABLE_PIN && f.value == 1'b0)
            return;
        if (active && f.kind == FAULT_A_ADDRESS_PIN)
            address[f.bit_index] = f.value;
        if (active && f.kind == FAULT_A_DATA_PIN)
            data[f.bit_index] = f.value;

        row = row_of(f, active, address);
        previous = memory[row];
        after = (previous & ~mask) | (data & mask);
        if (active && f.kind == FAULT_TRANSITION && row == f.address) begin
            if (f.value == 1'b0 && previous[f.bit_index] === 1'b0)
                after[f.bit_index] = 1'b0;
            if (f.value == 1'b1 && previous[f.bit_index] === 1'b1)
                after[f.bit_index] = 1'b1;
        end
        memory[row] = after;
        if (active)
            couple(memory, f, row, previous);
    endfunction

    // A read through port B as the faulty array gives it
    function automatic logic [31:0] array_read(ref logic [31:0] memory [WORDS], input fault_t f, input bit active,
                                               input logic [7:0] address);
        int          row;
        logic [31:0] word;
        if (active && f.kind == FAULT_B_ADDRESS_PIN)
            address[f.bit_index] = f.value;
        row = row_of(f, active, address);
        word = memory[row];
        if (active && f.kind == FAULT_STUCK && row == f.address)
            word[f.bit_index] = f.value;
        return word;
    endfunction

endpackage

module RM_IHPSG13_2P_256x32_c2_bm_bist (
    input         A_CLK,
    input         A_MEN,
    input         A_WEN,
    input         A_REN,
    input  [7:0]  A_ADDR,
    input  [31:0] A_DIN,
    input         A_DLY,
    output [31:0] A_DOUT,
    input  [31:0] A_BM,
    input         A_BIST_CLK,
    input         A_BIST_EN,
    input         A_BIST_MEN,
    input         A_BIST_WEN,
    input         A_BIST_REN,
    input  [7:0]  A_BIST_ADDR,
    input  [31:0] A_BIST_DIN,
    input  [31:0] A_BIST_BM,
    input         B_CLK,
    input         B_MEN,
    input         B_WEN,
    input         B_REN,
    input  [7:0]  B_ADDR,
    input  [31:0] B_DIN,
    input         B_DLY,
    output [31:0] B_DOUT,
    input  [31:0] B_BM,
    input         B_BIST_CLK,
    input         B_BIST_EN,
    input         B_BIST_MEN,
    input         B_BIST_WEN,
    input         B_BIST_REN,
    input  [7:0]  B_BIST_ADDR,
    input  [31:0] B_BIST_DIN,
    input  [31:0] B_BIST_BM
);

    import tpg_sram_fault_pkg::*;

    logic [31:0] memory [WORDS];
    logic [31:0] read_data;
    int          index = -1;
    string       path;
    int unsigned generation_seen;
    realtime     write_at = -1.0;
    realtime     read_at = -1.0;
    int          write_address;
    int          read_address;

    assign A_DOUT = '0;
    assign B_DOUT = read_data;

    // The link number comes from the generate scope g_link[s] in the instance path
    initial begin
        int open;
        path = $sformatf("%m");
        for (int i = 0; i + 7 <= path.len(); i++)
            if (path.substr(i, i + 6) == "g_link[")
                open = i + 7;
        if (open > 0)
            index = path.substr(open, path.len() - 1).atoi();
        if (index < 0 || index >= SRAMS)
            violations.push_back($sformatf("%s: no link number in the instance path", path));
        else
            instance_seen[index] = 1;
    end

    // Only the first few are kept, since a pin left open would report at every edge
    function automatic void note(string message);
        if (violations.size() < 64)
            violations.push_back($sformatf("SRAM %0d at %0t: %s", index, $realtime, message));
    endfunction

    function automatic void take_fill();
        if (generation_seen != fill_generation) begin
            array_fill(memory, fault, index == fault.sram, fill_seed, index);
            generation_seen = fill_generation;
        end
    endfunction

    // Port A writes
    always @(posedge A_CLK) begin
        take_fill();
        if (A_BIST_EN !== 1'b0 || A_BIST_MEN !== 1'b0)
            note("port A BIST pins not tied off");
        if (A_MEN === 1'b1 && A_WEN === 1'b1) begin
            if ($isunknown({A_ADDR, A_DIN, A_BM}))
                note($sformatf("write with unknown pins, address %h data %h mask %h", A_ADDR, A_DIN, A_BM));
            if (read_at == $realtime && read_address == int'(A_ADDR))
                note($sformatf("write and read of address %0d in one cycle", A_ADDR));
            operations.push_back('{index, 1'b1, int'(A_ADDR), A_DIN, $realtime});
            write_at = $realtime;
            write_address = int'(A_ADDR);
            array_write(memory, fault, index == fault.sram, A_ADDR, A_DIN, A_BM);
        end else if (A_MEN !== 1'b0 && A_WEN !== 1'b0) begin
            note($sformatf("port A enables unknown (A_MEN %b A_WEN %b)", A_MEN, A_WEN));
        end
        if (A_MEN === 1'b1 && A_REN === 1'b1)
            note("read through port A");
    end

    // Port B reads
    always @(posedge B_CLK) begin
        take_fill();
        if (B_BIST_EN !== 1'b0 || B_BIST_MEN !== 1'b0)
            note("port B BIST pins not tied off");
        if (B_MEN === 1'b1 && B_REN === 1'b1) begin
            if ($isunknown(B_ADDR))
                note($sformatf("read with unknown address %h", B_ADDR));
            if (write_at == $realtime && write_address == int'(B_ADDR))
                note($sformatf("write and read of address %0d in one cycle", B_ADDR));
            operations.push_back('{index, 1'b0, int'(B_ADDR), 'x, $realtime});
            read_at = $realtime;
            read_address = int'(B_ADDR);
            read_data <= array_read(memory, fault, index == fault.sram, B_ADDR);
        end else if (B_MEN !== 1'b0 && B_REN !== 1'b0) begin
            note($sformatf("port B enables unknown (B_MEN %b B_REN %b)", B_MEN, B_REN));
        end
        if (B_MEN === 1'b1 && B_WEN === 1'b1)
            note("write through port B");
    end

endmodule
