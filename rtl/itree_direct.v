// Direct grant pipe for RANGE and INTEGRITY grants, timed like a bank.
module itree_direct (
    input  wire        clk,
    input  wire        rst,

    input  wire        issue_valid,
    input  wire [1:0]  issue_status,
    input  wire [13:0] issue_id,

    output wire        grant_valid,
    output wire [1:0]  grant_status,
    output wire [13:0] grant_id
);

    // Transport register, B0 to B3 and the result register of a bank
    localparam STAGES = 6;

    reg [STAGES-1:0]    valid_pipe;
    reg [2*STAGES-1:0]  status_pipe;
    reg [14*STAGES-1:0] id_pipe;

    always @(posedge clk) begin
        if (rst)
            valid_pipe <= {STAGES{1'b0}};
        else
            valid_pipe <= {valid_pipe[STAGES-2:0], issue_valid};
    end

    always @(posedge clk) begin
        status_pipe <= {status_pipe[2*STAGES-3:0], issue_status};
        id_pipe     <= {id_pipe[14*STAGES-15:0], issue_id};
    end

    assign grant_valid  = valid_pipe[STAGES-1];
    assign grant_status = status_pipe[2*STAGES-1:2*STAGES-2];
    assign grant_id     = id_pipe[14*STAGES-1:14*STAGES-14];

endmodule
