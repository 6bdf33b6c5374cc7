// Memory BIST collar of one SRAM. It registers the controller's broadcast and drives the SRAM's
// functional pins through the wrapper's select while a run is busy. For a read it opens the read data
// register's gate in the next cycle, compares the register with the expected word one cycle later, and in
// the cycle after a fail sends its failing bits to the first-fail record.
module tpg_bist_collar (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        run,
    input  logic        op_busy,
    input  logic        op_write,
    input  logic        op_read,
    input  logic [7:0]  op_address,
    input  logic [1:0]  op_pattern,
    input  logic        compare_valid,
    input  logic [1:0]  compare_pattern,
    input  logic        compare_check,
    input  logic        check_sram,
    input  logic [31:0] read_word,
    output logic        select,
    output logic        sram_write,
    output logic        sram_read,
    output logic [7:0]  sram_address,
    output logic [31:0] sram_data,
    output logic        read_open,
    output logic        fail_now,
    output logic [31:0] fail_bits
);

    logic        collar_clock;
    logic [1:0]  data_pattern;
    logic        compare_now;
    logic        compare_after;
    logic [1:0]  expect_pattern;
    logic        expect_check;
    logic        compare_open;
    logic [31:0] compared_word;
    logic [31:0] expected;
    logic [31:0] difference;

    tpg_clock_gate u_collar_gate (
        .clk        (clk),
        .enable     (run | select),
        .test_enable(scan_en),
        .gated_clk  (collar_clock)
    );

    // operation
    always_ff @(posedge collar_clock or negedge rst_n) begin
        if (!rst_n) begin
            select       <= 1'b0;
            sram_write   <= 1'b0;
            sram_read    <= 1'b0;
            sram_address <= 8'd0;
            data_pattern <= 2'd0;
            read_open    <= 1'b0;
        end else begin
            select       <= op_busy;
            sram_write   <= op_write;
            sram_read    <= op_read;
            sram_address <= op_address;
            data_pattern <= op_pattern;
            read_open    <= sram_read;
        end
    end

    assign sram_data = {16{data_pattern}};

    // compare
    // The expected pattern is held from one read to the next, and the read data register holds its word
    // for the cycle after the fail bit too, in which the failing bits go to the first-fail record.
    always_ff @(posedge collar_clock or negedge rst_n) begin
        if (!rst_n) begin
            compare_now    <= 1'b0;
            compare_after  <= 1'b0;
            expect_pattern <= 2'd0;
            expect_check   <= 1'b0;
            fail_now       <= 1'b0;
        end else begin
            compare_now   <= compare_valid;
            compare_after <= compare_now;
            if (compare_valid) begin
                expect_pattern <= compare_pattern;
                expect_check   <= compare_check;
            end
            fail_now <= compare_now & (|difference);
        end
    end

    // The register enters the compare through an AND, so that its functional words switch no XOR at idle.
    assign compare_open  = compare_now | compare_after;
    assign expected      = {16{expect_pattern ^ {2{expect_check & check_sram}}}};
    assign compared_word = read_word & {32{compare_open}};
    assign difference    = compared_word ^ expected;
    // Every collar compares in the same cycle, so a collar that passed sends zeros with the failing
    // collars' bits, and outside a compare its inputs stand still.
    assign fail_bits     = difference;

endmodule
