// Per-line valid, dirty, hold and upgrade-wait flags and the pseudo-LRU bits of every set.
module itree_bank_lines (
    input  wire       clk,
    input  wire       rst,
    input  wire       scan_en,
    input  wire [5:0] set,
    output wire [3:0] valid,
    output wire [3:0] dirty,
    output wire [3:0] hold,
    output wire [3:0] upwait,
    output wire [2:0] lru,

    input  wire [3:0] way,           // line of the update, one-hot
    input  wire       install,
    input  wire       install_dirty,
    input  wire       mark_dirty,    // also clears upgrade-wait
    input  wire       set_hold,
    input  wire       clear_flags,   // hold and upgrade-wait
    input  wire       touch,

    input  wire [5:0] late_set,      // flags set from B3, in any set
    input  wire [3:0] late_way,
    input  wire       late_hold,
    input  wire       late_upwait
);

    wire [1215:0] state;
    wire [63:0]   selected;
    wire [18:0]   current;
    wire [3:0]    next_valid;
    wire [3:0]    next_dirty;
    wire [3:0]    next_hold;
    wire [3:0]    next_upwait;
    wire [2:0]    next_lru;
    wire [18:0]   next_state;
    wire          update;
    wire          update_marks;
    wire [3:0]    installed;
    wire [3:0]    cleared_upwait;
    wire [7:0]    late_marks;
    wire          late_same;

    // READ PORT
    genvar s;
    generate
        for (s = 0; s < 64; s = s + 1) begin : g_select
            assign selected[s] = set == s;
        end
    endgenerate

    // Bit b of every set, gathered for an AND-OR select
    genvar b;
    generate
        for (b = 0; b < 19; b = b + 1) begin : g_bit
            wire [63:0] column;
            for (s = 0; s < 64; s = s + 1) begin : g_set
                assign column[s] = state[19 * s + b] && selected[s];
            end
            assign current[b] = |column;
        end
    endgenerate

    assign valid = current[3:0];
    assign dirty = current[7:4];
    assign hold = current[11:8];
    assign upwait = current[15:12];
    assign lru = current[18:16];

    // NEXT STATE OF THE SELECTED SET
    // The flags set from B3 belong to an older op, so the selected set takes them before B1's update.
    assign late_marks = {late_upwait ? late_way : 4'b0000, late_hold ? late_way : 4'b0000};
    assign late_same = (late_set == set);
    assign installed = install ? way : 4'b0000;
    assign cleared_upwait = (install || mark_dirty || clear_flags) ? way : 4'b0000;
    assign next_valid = valid | installed;
    assign next_dirty = (dirty & ~installed) | (install_dirty ? installed : 4'b0000) | (mark_dirty ? way : 4'b0000);
    assign next_hold = ((hold | (late_same ? late_marks[3:0] : 4'b0000)) & ~(clear_flags ? way : 4'b0000)) | installed | (set_hold ? way : 4'b0000);
    assign next_upwait = (upwait | (late_same ? late_marks[7:4] : 4'b0000)) & ~cleared_upwait;

    // Bit 0 points at the pair to replace next, bits 1 and 2 at the way within each pair.
    assign next_lru[0] = touch ? (way[0] || way[1]) : lru[0];
    assign next_lru[1] = (touch && way[0]) ? 1'b1 : ((touch && way[1]) ? 1'b0 : lru[1]);
    assign next_lru[2] = (touch && way[2]) ? 1'b1 : ((touch && way[3]) ? 1'b0 : lru[2]);

    assign next_state = {next_lru, next_upwait, next_hold, next_dirty, next_valid};
    assign update = install || mark_dirty || touch;
    assign update_marks = install || mark_dirty || set_hold || clear_flags;

    // SET REGISTERS
    // Each set is clocked only when it is updated (or reset), so the next state is shared. The
    // hold and upgrade-wait flags have a gate of their own, because the flags set from B3 can
    // fall in any set.
    generate
        for (s = 0; s < 64; s = s + 1) begin : g_set
            wire       gated_clk;
            wire       marks_clk;
            wire       late_here;
            reg [10:0] flags;
            reg [7:0]  marks;

            assign late_here = (late_hold || late_upwait) && (late_set == s);

            itree_clock_gate u_gate (
                .clk       (clk),
                .enable    (rst || (update && selected[s])),
                .scan_en   (scan_en),
                .gated_clk (gated_clk)
            );

            always @(posedge gated_clk) begin
                if (rst)
                    flags <= 11'd0;
                else
                    flags <= {next_state[18:16], next_state[7:0]};
            end

            itree_clock_gate u_marks_gate (
                .clk       (clk),
                .enable    (rst || (update_marks && selected[s]) || late_here),
                .scan_en   (scan_en),
                .gated_clk (marks_clk)
            );

            always @(posedge marks_clk) begin
                if (rst)
                    marks <= 8'd0;
                else if (selected[s])
                    marks <= next_state[15:8];
                else
                    marks <= marks | late_marks;
            end

            assign state[19 * s +: 19] = {flags[10:8], marks, flags[7:0]};
        end
    endgenerate

endmodule
