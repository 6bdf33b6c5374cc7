// Frame tags between the read data register and the compression stage. A
// tag enters with depth 3 of its frame and leaves when the frame's sums are
// compressed; at most three frames are in the tiles and capture stage at once.
module tpg_tag_fifo #(
    parameter int WIDTH = 21
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_en,
    input  logic             flush,
    input  logic             push,
    input  logic [WIDTH-1:0] push_tag,
    input  logic             pop,
    output logic             available,
    output logic [WIDTH-1:0] head_tag
);

    localparam int DEPTH = 3;

    logic [1:0]       write_pointer;
    logic [1:0]       read_pointer;
    logic [1:0]       count;
    logic             push_taken;
    logic             pop_taken;
    logic [DEPTH-1:0][WIDTH-1:0] entry;

    assign push_taken = push & ~flush;
    assign pop_taken  = pop & ~flush & available;
    assign available  = count != 2'd0;

    // pointers
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= 2'd0;
            read_pointer  <= 2'd0;
            count         <= 2'd0;
        end else if (flush) begin
            write_pointer <= 2'd0;
            read_pointer  <= 2'd0;
            count         <= 2'd0;
        end else begin
            if (push_taken) begin
                write_pointer <= (write_pointer == 2'd2) ? 2'd0 : write_pointer + 2'd1;
            end
            if (pop_taken) begin
                read_pointer <= (read_pointer == 2'd2) ? 2'd0 : read_pointer + 2'd1;
            end
            if (push_taken && !pop_taken) begin
                count <= count + 2'd1;
            end else if (pop_taken && !push_taken) begin
                count <= count - 2'd1;
            end
        end
    end

    // entries
    for (genvar i = 0; i < DEPTH; i++) begin : g_entry
        logic             entry_clock;
        logic [WIDTH-1:0] entry_tag;

        tpg_clock_gate u_entry_gate (
            .clk        (clk),
            .enable     (push_taken & (write_pointer == 2'(i))),
            .test_enable(scan_en),
            .gated_clk  (entry_clock)
        );

        always_ff @(posedge entry_clock or negedge rst_n) begin
            if (!rst_n) begin
                entry_tag <= '0;
            end else begin
                entry_tag <= push_tag;
            end
        end

        assign entry[i] = entry_tag;
    end

    always_comb begin
        case (read_pointer)
            2'd1:    head_tag = entry[1];
            2'd2:    head_tag = entry[2];
            default: head_tag = entry[0];
        endcase
    end

endmodule
