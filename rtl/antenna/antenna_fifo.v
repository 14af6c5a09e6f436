// Register FIFO

module antenna_fifo #(
    parameter WIDTH = 32,
    parameter DEPTH = 4
) (
    input  wire                          clk,
    input  wire                          rst_n,
    input  wire                          push,
    input  wire [WIDTH-1:0]              push_data,
    input  wire                          pop,
    output reg  [WIDTH-1:0]              head,
    output wire [$clog2(DEPTH+1)-1:0]    count
);

    localparam ADDR_BITS = $clog2(DEPTH);
    localparam COUNT_BITS = $clog2(DEPTH + 1);
    localparam integer LAST_INDEX = DEPTH - 1;
    localparam [ADDR_BITS-1:0] LAST = LAST_INDEX[ADDR_BITS-1:0];
    localparam [COUNT_BITS-1:0] FULL = DEPTH[COUNT_BITS-1:0];

    reg [WIDTH-1:0]       entry [0:DEPTH-1];
    reg [ADDR_BITS-1:0]   wr_ptr;
    reg [ADDR_BITS-1:0]   rd_ptr;
    reg [COUNT_BITS-1:0]  fill;

    wire do_push = push & (fill != FULL);
    wire do_pop = pop & (fill != {COUNT_BITS{1'b0}});

    // Store the pushed word
    integer n;

    always @(posedge clk) begin
        for (n = 0; n < DEPTH; n = n + 1) begin
            if (do_push && (wr_ptr == n[ADDR_BITS-1:0])) begin
                entry[n] <= push_data;
            end
        end
    end

    // Advance pointers and fill level
    always @(posedge clk) begin
        if (!rst_n) begin
            wr_ptr <= {ADDR_BITS{1'b0}};
            rd_ptr <= {ADDR_BITS{1'b0}};
            fill <= {COUNT_BITS{1'b0}};
        end else begin
            if (do_push) begin
                wr_ptr <= (wr_ptr == LAST) ? {ADDR_BITS{1'b0}} : wr_ptr + 1'b1;
            end
            if (do_pop) begin
                rd_ptr <= (rd_ptr == LAST) ? {ADDR_BITS{1'b0}} : rd_ptr + 1'b1;
            end
            if (do_push & ~do_pop) begin
                fill <= fill + 1'b1;
            end else if (do_pop & ~do_push) begin
                fill <= fill - 1'b1;
            end
        end
    end

    // Read the oldest entry
    always @* begin
        head = {WIDTH{1'b0}};
        for (n = 0; n < DEPTH; n = n + 1) begin
            if (rd_ptr == n[ADDR_BITS-1:0]) begin
                head = head | entry[n];
            end
        end
    end

    assign count = fill;

endmodule
