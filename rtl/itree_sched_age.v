// Age matrix over the pending entries, granting the oldest requester.
module itree_sched_age #(
    parameter ENTRIES = 32
) (
    input  wire               clk,
    input  wire [ENTRIES-1:0] alloc,
    input  wire [ENTRIES-1:0] request,
    output wire [ENTRIES-1:0] grant
);

    // older[i*ENTRIES+j] is set when entry i was allocated before entry j
    wire [ENTRIES*ENTRIES-1:0] older;

    genvar i;
    genvar j;

    // ORDER BITS
    // Only the upper triangle is stored. Every pair is written when either entry is allocated, before
    // either can request, so the bits need no reset.
    generate
        for (i = 0; i < ENTRIES; i = i + 1) begin : row
            for (j = 0; j < ENTRIES; j = j + 1) begin : column
                if (i < j) begin : stored
                    reg order;
                    always @(posedge clk) begin
                        if (alloc[j]) begin
                            order <= 1'b1;
                        end else if (alloc[i]) begin
                            order <= 1'b0;
                        end
                    end
                    assign older[i*ENTRIES+j] = order;
                end else if (i > j) begin : mirrored
                    assign older[i*ENTRIES+j] = ~older[j*ENTRIES+i];
                end else begin : diagonal
                    assign older[i*ENTRIES+j] = 1'b0;
                end
            end
        end
    endgenerate

    // OLDEST REQUESTER
    generate
        for (j = 0; j < ENTRIES; j = j + 1) begin : pick
            wire [ENTRIES-1:0] beaten;
            for (i = 0; i < ENTRIES; i = i + 1) begin : by
                assign beaten[i] = request[i] & older[i*ENTRIES+j];
            end
            assign grant[j] = request[j] & ~|beaten;
        end
    endgenerate

endmodule
