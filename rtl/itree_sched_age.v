// Age matrix over the pending entries, granting the oldest requester and ordering the entries of one line.
module itree_sched_age #(
    parameter ENTRIES = 32
) (
    input  wire               clk,
    input  wire [ENTRIES-1:0] alloc,
    input  wire [ENTRIES-1:0] reject,     // a check of this entry was rejected
    input  wire [ENTRIES-1:0] related,    // entries that it must be ordered with
    input  wire [ENTRIES-1:0] valid,
    input  wire [ENTRIES-1:0] request,
    output wire [ENTRIES-1:0] grant,
    output wire [ENTRIES-1:0] behind      // an older related entry is still pending
);

    // older[i*ENTRIES+j] is set when entry i was allocated before entry j
    wire [ENTRIES*ENTRIES-1:0] older;
    wire [ENTRIES*ENTRIES-1:0] linked;

    genvar i;
    genvar j;

    // ORDER BITS
    // Only the upper triangle is stored. Every pair is written when either entry is allocated, before
    // either can request, so the bits need no reset. A link bit marks two entries of one line, or of
    // one leaf when at least one of them is an INC, and the age bit tells which of the two goes
    // first. It is written whenever either entry is rejected, and only the younger one's write is
    // ever used.
    generate
        for (i = 0; i < ENTRIES; i = i + 1) begin : row
            for (j = 0; j < ENTRIES; j = j + 1) begin : column
                if (i < j) begin : stored
                    reg order;
                    reg link;
                    always @(posedge clk) begin
                        if (alloc[j]) begin
                            order <= 1'b1;
                        end else if (alloc[i]) begin
                            order <= 1'b0;
                        end
                    end
                    always @(posedge clk) begin
                        if (reject[j]) begin
                            link <= related[i];
                        end else if (reject[i]) begin
                            link <= related[j];
                        end
                    end
                    assign older[i*ENTRIES+j] = order;
                    assign linked[i*ENTRIES+j] = link;
                end else if (i > j) begin : mirrored
                    assign older[i*ENTRIES+j] = ~older[j*ENTRIES+i];
                    assign linked[i*ENTRIES+j] = linked[j*ENTRIES+i];
                end else begin : diagonal
                    assign older[i*ENTRIES+j] = 1'b0;
                    assign linked[i*ENTRIES+j] = 1'b0;
                end
            end
        end
    endgenerate

    // OLDEST REQUESTER
    generate
        for (j = 0; j < ENTRIES; j = j + 1) begin : pick
            wire [ENTRIES-1:0] beaten;
            wire [ENTRIES-1:0] ahead;
            for (i = 0; i < ENTRIES; i = i + 1) begin : by
                assign beaten[i] = request[i] & older[i*ENTRIES+j];
                assign ahead[i] = valid[i] & linked[i*ENTRIES+j] & older[i*ENTRIES+j];
            end
            assign grant[j] = request[j] & ~|beaten;
            assign behind[j] = |ahead;
        end
    endgenerate

endmodule
