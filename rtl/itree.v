// Integrity-tree controller for one DDR5 channel.
module itree (
    input  wire         clk,
    input  wire         ring_clk,
    input  wire         por_n,
    input  wire         rst_n,
    input  wire         ring_rst_n,

    // CHECKS AND GRANTS (west)
    input  wire         chk_valid,
    output wire         chk_ready,
    input  wire [63:0]  chk_data,
    output wire         gnt_valid,
    output wire [71:0]  gnt_data,

    // METADATA LINK (south)
    output wire         md_req_valid,
    output wire         md_req_write,
    output wire [2:0]   md_req_tag,
    output wire [47:0]  md_req_addr,
    output wire [511:0] md_req_data,
    input  wire         md_req_credit,
    input  wire         md_rsp_valid,
    input  wire [2:0]   md_rsp_tag,
    input  wire [511:0] md_rsp_data,
    output wire         md_rsp_credit,

    // MAC ENGINE (east)
    output wire         mac_req_valid,
    input  wire         mac_req_ready,
    output wire [255:0] mac_req_data,
    output wire         mac_req_last,
    input  wire         mac_rsp_valid,
    input  wire [2:0]   mac_rsp_tag,
    input  wire [63:0]  mac_rsp_data,

    // RING (north)
    input  wire         ring_in_valid,
    input  wire [31:0]  ring_in_data,
    output wire         ring_out_valid,
    output wire [31:0]  ring_out_data,
    input  wire [3:0]   ring_node_id,

    // SCAN
    input  wire         scan_en,
    input  wire [10:0]  scan_in,
    output wire [10:0]  scan_out
);

    // Scan chains are stitched in layout. Each partition takes two scan_in bits
    // (u_bank0 1:0 to u_bank3 7:6, u_sched 9:8), and bit 10 feeds the ring_clk chain.
    assign scan_out = 11'd0;

    localparam [2:0] OP_FILL = 3'd5;

    // RESETS
    wire       chk_enable;
    wire       grant_rst;
    wire       por;
    wire       block_rst;
    wire       north_rst;
    wire       port_por;
    wire       port_quiesce;
    wire [3:0] bank_rst;
    wire       sched_rst;
    wire       clear;
    wire       ring_core_rst;
    wire       ring_rst;
    wire       link_idle;
    wire       mac_idle;

    itree_reset_ctrl u_reset_ctrl (
        .clk           (clk),
        .ring_clk      (ring_clk),
        .por_n         (por_n),
        .rst_n         (rst_n),
        .ring_rst_n    (ring_rst_n),
        .link_idle     (link_idle),
        .mac_idle      (mac_idle),
        .chk_enable    (chk_enable),
        .grant_rst     (grant_rst),
        .por           (por),
        .block_rst     (block_rst),
        .north_rst     (north_rst),
        .port_por      (port_por),
        .port_quiesce  (port_quiesce),
        .bank_rst      (bank_rst),
        .sched_rst     (sched_rst),
        .clear         (clear),
        .ring_core_rst (ring_core_rst),
        .ring_rst      (ring_rst)
    );

    // RING AND REGISTERS
    wire        csr_req;
    wire [7:0]  csr_register;
    wire [31:0] csr_data;
    wire        csr_ack;
    wire [47:0] prot_base;
    wire [47:0] tree_base;
    wire        inj_arm;
    wire [1:0]  inj_bank;
    wire [2:0]  inj_word;
    wire        inj_double;
    wire        root_write_valid;
    wire [5:0]  root_write_index;
    wire [55:0] root_write_value;
    wire        err_valid;
    wire [29:0] err_node;
    wire        err_copy_valid;
    wire [29:0] err_copy_node;

    itree_ring u_ring (
        .ring_clk       (ring_clk),
        .ring_rst       (ring_rst),
        .ring_node_id   (ring_node_id),
        .ring_in_valid  (ring_in_valid),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data),
        .csr_req        (csr_req),
        .csr_register   (csr_register),
        .csr_data       (csr_data),
        .csr_ack        (csr_ack),
        .err_valid      (err_copy_valid),
        .err_node       (err_copy_node)
    );

    itree_regs u_regs (
        .clk              (clk),
        .por              (por),
        .ring_core_rst    (ring_core_rst),
        .hold             (block_rst),
        .csr_req          (csr_req),
        .csr_register     (csr_register),
        .csr_data         (csr_data),
        .csr_ack          (csr_ack),
        .prot_base        (prot_base),
        .tree_base        (tree_base),
        .inj_arm          (inj_arm),
        .inj_bank         (inj_bank),
        .inj_word         (inj_word),
        .inj_double       (inj_double),
        .root_write_valid (root_write_valid),
        .root_write_index (root_write_index),
        .root_write_value (root_write_value),
        .err_valid        (err_valid),
        .err_node         (err_node),
        .err_copy_valid   (err_copy_valid),
        .err_copy_node    (err_copy_node)
    );

    // INTAKE
    wire [29:0] chk_node;
    wire        chk_block;
    wire        check_valid;
    wire        check_fresh;
    wire        check_clear;
    wire        check_direct;
    wire [1:0]  check_op;
    wire [13:0] check_id;
    wire [29:0] check_offset;
    wire        check_take;

    itree_intake u_intake (
        .clk          (clk),
        .rst          (north_rst),
        .scan_en      (scan_en),
        .chk_enable   (chk_enable),
        .chk_valid    (chk_valid),
        .chk_ready    (chk_ready),
        .chk_data     (chk_data),
        .prot_base    (prot_base),
        .chk_node     (chk_node),
        .check_valid  (check_valid),
        .check_fresh  (check_fresh),
        .check_clear  (check_clear),
        .chk_block    (chk_block),
        .check_direct (check_direct),
        .check_op     (check_op),
        .check_id     (check_id),
        .check_offset (check_offset),
        .check_take   (check_take)
    );

    // SCHEDULER
    wire        free_valid;
    wire [4:0]  free_entry;
    wire        alloc_valid;
    wire [4:0]  alloc_entry;
    wire [45:0] alloc_payload;

    wire        res_valid;
    wire [2:0]  res_kind;
    wire [1:0]  res_reason;
    wire [2:0]  res_op;
    wire [29:0] res_node;
    wire [19:0] res_tag;
    wire [55:0] res_counter;
    wire        res_dirty;
    wire        res_error;
    wire        res_saturated;
    wire [1:0]  res_resv;

    wire        wake_valid;
    wire [29:0] wake_node;
    wire [1:0]  wake_kind;
    wire        fetch_wake_valid;
    wire [29:0] fetch_wake_node;
    wire [1:0]  fetch_wake_kind;
    wire        buf_free;

    wire        op_valid;
    wire        op_ready;
    wire [2:0]  op_code;
    wire        op_replay;
    wire [29:0] op_node;
    wire [2:0]  op_slot;
    wire [19:0] op_tag;
    wire [55:0] op_value;
    wire        op_walk;
    wire [29:0] op_walk_node;
    wire        op_fetch_minus;
    wire        retire_valid;
    wire [13:0] retire_id;

    wire        upg_valid;
    wire [29:0] upg_node;
    wire [55:0] upg_counter;
    wire        upg_incremented;

    itree_sched u_sched (
        .clk             (clk),
        .rst             (sched_rst),
        .scan_en         (scan_en),
        .scan_in         (scan_in[9:8]),
        .scan_out        (),
        .alloc_valid     (alloc_valid),
        .alloc_entry     (alloc_entry),
        .alloc_payload   (alloc_payload),
        .free_valid      (free_valid),
        .free_entry      (free_entry),
        .chk_node        (chk_node),
        .chk_block       (chk_block),
        .res_valid       (res_valid),
        .res_kind        (res_kind),
        .res_reason      (res_reason),
        .res_op          (res_op),
        .res_node        (res_node),
        .res_tag         (res_tag),
        .res_counter     (res_counter),
        .res_dirty       (res_dirty),
        .res_error       (res_error),
        .res_saturated   (res_saturated),
        .res_resv        (res_resv),
        .wake_valid      (wake_valid),
        .wake_node       (wake_node),
        .wake_kind       (wake_kind),
        .buf_free        (buf_free),
        .op_valid        (op_valid),
        .op_ready        (op_ready),
        .op_code         (op_code),
        .op_replay       (op_replay),
        .op_node         (op_node),
        .op_slot         (op_slot),
        .op_tag          (op_tag),
        .op_value        (op_value),
        .op_walk         (op_walk),
        .op_walk_node    (op_walk_node),
        .op_fetch_minus  (op_fetch_minus),
        .op_payload      (),
        .err_valid       (retire_valid),
        .err_id          (retire_id),
        .upg_valid       (upg_valid),
        .upg_node        (upg_node),
        .upg_counter     (upg_counter),
        .upg_incremented (upg_incremented)
    );

    // ROUTER
    wire         fill_valid;
    wire [29:0]  fill_node;
    wire [1:0]   fill_bank;
    wire         fill_dirty;
    wire         fill_failed;
    wire [1:0]   fill_buffer;
    wire [511:0] fill_data;
    wire         fill_grant;
    wire         fill_refuse;
    wire [1:0]   wb_return;

    wire         walk_valid;
    wire [29:0]  walk_node;
    wire         walk_minus;
    wire [55:0]  walk_value;
    wire         reserve_done;
    wire [1:0]   reserve_outcome;
    wire [1:0]   reserve_buffer;
    wire         walk_step;
    wire [1:0]   walk_outcome;
    wire [1:0]   walk_buffer;
    wire         fetch_step;
    wire [1:0]   fetch_outcome;
    wire [1:0]   fetch_buffer;

    wire [3:0]   wq_credit;

    wire [3:0]   bank_req_valid;
    wire [11:0]  bank_req_op;
    wire [3:0]   bank_req_replay;
    wire [119:0] bank_req_node;
    wire [11:0]  bank_req_slot;
    wire [79:0]  bank_req_tag;
    wire [223:0] bank_req_value;
    wire [3:0]   bank_req_fill_dirty;
    wire [3:0]   bank_req_fill_failed;
    wire [3:0]   bank_req_merge;
    wire [3:0]   bank_inj_arm;

    wire         root_req_valid;
    wire [2:0]   root_req_op;
    wire [5:0]   root_req_index;
    wire [29:0]  root_req_node;
    wire [19:0]  root_req_tag;

    wire         direct_issue_valid;
    wire [1:0]   direct_issue_status;
    wire [13:0]  direct_issue_id;

    itree_router u_router (
        .clk             (clk),
        .rst             (north_rst),
        .scan_en         (scan_en),
        .check_valid     (check_valid),
        .check_fresh     (check_fresh),
        .check_clear     (check_clear),
        .check_direct    (check_direct),
        .check_op        (check_op),
        .check_id        (check_id),
        .check_offset    (check_offset),
        .check_take      (check_take),
        .chk_block       (chk_block),
        .free_valid      (free_valid),
        .free_entry      (free_entry),
        .alloc_valid     (alloc_valid),
        .alloc_entry     (alloc_entry),
        .alloc_payload   (alloc_payload),
        .op_valid        (op_valid),
        .op_ready        (op_ready),
        .op_code         (op_code),
        .op_replay       (op_replay),
        .op_node         (op_node),
        .op_slot         (op_slot),
        .op_tag          (op_tag),
        .op_value        (op_value),
        .op_walk         (op_walk),
        .op_walk_node    (op_walk_node),
        .op_fetch_minus  (op_fetch_minus),
        .err_valid       (retire_valid),
        .err_id          (retire_id),
        .fill_valid      (fill_valid),
        .fill_node       (fill_node),
        .fill_bank       (fill_bank),
        .fill_dirty      (fill_dirty),
        .fill_failed     (fill_failed),
        .fill_buffer     (fill_buffer),
        .fill_grant      (fill_grant),
        .fill_refuse     (fill_refuse),
        .wb_return       (wb_return),
        .upg_valid       (upg_valid),
        .upg_node        (upg_node),
        .upg_incremented (upg_incremented),
        .walk_valid      (walk_valid),
        .walk_node       (walk_node),
        .walk_minus      (walk_minus),
        .walk_value      (walk_value),
        .reserve_done    (reserve_done),
        .reserve_outcome (reserve_outcome),
        .reserve_buffer  (reserve_buffer),
        .walk_step       (walk_step),
        .walk_outcome    (walk_outcome),
        .walk_buffer     (walk_buffer),
        .fetch_step      (fetch_step),
        .fetch_outcome   (fetch_outcome),
        .fetch_buffer    (fetch_buffer),
        .wq_credit       (wq_credit),
        .inj_arm         (inj_arm),
        .inj_bank        (inj_bank),
        .bank_valid      (bank_req_valid),
        .bank_op         (bank_req_op),
        .bank_replay     (bank_req_replay),
        .bank_node       (bank_req_node),
        .bank_slot       (bank_req_slot),
        .bank_tag        (bank_req_tag),
        .bank_value      (bank_req_value),
        .bank_fill_dirty (bank_req_fill_dirty),
        .bank_fill_failed (bank_req_fill_failed),
        .bank_merge      (bank_req_merge),
        .bank_inj_arm    (bank_inj_arm),
        .root_valid      (root_req_valid),
        .root_op         (root_req_op),
        .root_index      (root_req_index),
        .root_node       (root_req_node),
        .root_tag        (root_req_tag),
        .direct_valid    (direct_issue_valid),
        .direct_status   (direct_issue_status),
        .direct_id       (direct_issue_id)
    );

    // BANKS
    wire [3:0]    bank_rsp_valid;
    wire [11:0]   bank_rsp_kind;
    wire [7:0]    bank_rsp_reason;
    wire [11:0]   bank_rsp_op;
    wire [119:0]  bank_rsp_node;
    wire [79:0]   bank_rsp_tag;
    wire [223:0]  bank_rsp_counter;
    wire [3:0]    bank_rsp_dirty;
    wire [3:0]    bank_rsp_saturated;
    wire [3:0]    bank_rsp_error;
    wire [3:0]    bank_wb_valid;
    wire [119:0]  bank_wb_node;
    wire [2047:0] bank_wb_data;
    wire [3:0]    bank_wb_poison;

    itree_bank u_bank0 (
        .clk            (clk),
        .rst            (bank_rst[0]),
        .scan_en        (scan_en),
        .scan_in        (scan_in[1:0]),
        .scan_out       (),
        .req_valid      (bank_req_valid[0]),
        .req_op         (bank_req_op[2:0]),
        .req_replay     (bank_req_replay[0]),
        .req_node       (bank_req_node[29:0]),
        .req_slot       (bank_req_slot[2:0]),
        .req_tag        (bank_req_tag[19:0]),
        .req_value      (bank_req_value[55:0]),
        .req_fill_dirty (bank_req_fill_dirty[0]),
        .req_fill_failed (bank_req_fill_failed[0]),
        .req_merge      (bank_req_merge[0]),
        .fill_data      (fill_data),
        .inj_arm        (bank_inj_arm[0]),
        .inj_word       (inj_word),
        .inj_double     (inj_double),
        .rsp_valid      (bank_rsp_valid[0]),
        .rsp_kind       (bank_rsp_kind[2:0]),
        .rsp_reason     (bank_rsp_reason[1:0]),
        .rsp_op         (bank_rsp_op[2:0]),
        .rsp_node       (bank_rsp_node[29:0]),
        .rsp_tag        (bank_rsp_tag[19:0]),
        .rsp_counter    (bank_rsp_counter[55:0]),
        .rsp_dirty      (bank_rsp_dirty[0]),
        .rsp_saturated  (bank_rsp_saturated[0]),
        .rsp_error      (bank_rsp_error[0]),
        .wq_credit      (wq_credit[0]),
        .fill_dropped   (),
        .wb_valid       (bank_wb_valid[0]),
        .wb_node        (bank_wb_node[29:0]),
        .wb_data        (bank_wb_data[511:0]),
        .wb_poison      (bank_wb_poison[0])
    );

    itree_bank u_bank1 (
        .clk            (clk),
        .rst            (bank_rst[1]),
        .scan_en        (scan_en),
        .scan_in        (scan_in[3:2]),
        .scan_out       (),
        .req_valid      (bank_req_valid[1]),
        .req_op         (bank_req_op[5:3]),
        .req_replay     (bank_req_replay[1]),
        .req_node       (bank_req_node[59:30]),
        .req_slot       (bank_req_slot[5:3]),
        .req_tag        (bank_req_tag[39:20]),
        .req_value      (bank_req_value[111:56]),
        .req_fill_dirty (bank_req_fill_dirty[1]),
        .req_fill_failed (bank_req_fill_failed[1]),
        .req_merge      (bank_req_merge[1]),
        .fill_data      (fill_data),
        .inj_arm        (bank_inj_arm[1]),
        .inj_word       (inj_word),
        .inj_double     (inj_double),
        .rsp_valid      (bank_rsp_valid[1]),
        .rsp_kind       (bank_rsp_kind[5:3]),
        .rsp_reason     (bank_rsp_reason[3:2]),
        .rsp_op         (bank_rsp_op[5:3]),
        .rsp_node       (bank_rsp_node[59:30]),
        .rsp_tag        (bank_rsp_tag[39:20]),
        .rsp_counter    (bank_rsp_counter[111:56]),
        .rsp_dirty      (bank_rsp_dirty[1]),
        .rsp_saturated  (bank_rsp_saturated[1]),
        .rsp_error      (bank_rsp_error[1]),
        .wq_credit      (wq_credit[1]),
        .fill_dropped   (),
        .wb_valid       (bank_wb_valid[1]),
        .wb_node        (bank_wb_node[59:30]),
        .wb_data        (bank_wb_data[1023:512]),
        .wb_poison      (bank_wb_poison[1])
    );

    itree_bank u_bank2 (
        .clk            (clk),
        .rst            (bank_rst[2]),
        .scan_en        (scan_en),
        .scan_in        (scan_in[5:4]),
        .scan_out       (),
        .req_valid      (bank_req_valid[2]),
        .req_op         (bank_req_op[8:6]),
        .req_replay     (bank_req_replay[2]),
        .req_node       (bank_req_node[89:60]),
        .req_slot       (bank_req_slot[8:6]),
        .req_tag        (bank_req_tag[59:40]),
        .req_value      (bank_req_value[167:112]),
        .req_fill_dirty (bank_req_fill_dirty[2]),
        .req_fill_failed (bank_req_fill_failed[2]),
        .req_merge      (bank_req_merge[2]),
        .fill_data      (fill_data),
        .inj_arm        (bank_inj_arm[2]),
        .inj_word       (inj_word),
        .inj_double     (inj_double),
        .rsp_valid      (bank_rsp_valid[2]),
        .rsp_kind       (bank_rsp_kind[8:6]),
        .rsp_reason     (bank_rsp_reason[5:4]),
        .rsp_op         (bank_rsp_op[8:6]),
        .rsp_node       (bank_rsp_node[89:60]),
        .rsp_tag        (bank_rsp_tag[59:40]),
        .rsp_counter    (bank_rsp_counter[167:112]),
        .rsp_dirty      (bank_rsp_dirty[2]),
        .rsp_saturated  (bank_rsp_saturated[2]),
        .rsp_error      (bank_rsp_error[2]),
        .wq_credit      (wq_credit[2]),
        .fill_dropped   (),
        .wb_valid       (bank_wb_valid[2]),
        .wb_node        (bank_wb_node[89:60]),
        .wb_data        (bank_wb_data[1535:1024]),
        .wb_poison      (bank_wb_poison[2])
    );

    itree_bank u_bank3 (
        .clk            (clk),
        .rst            (bank_rst[3]),
        .scan_en        (scan_en),
        .scan_in        (scan_in[7:6]),
        .scan_out       (),
        .req_valid      (bank_req_valid[3]),
        .req_op         (bank_req_op[11:9]),
        .req_replay     (bank_req_replay[3]),
        .req_node       (bank_req_node[119:90]),
        .req_slot       (bank_req_slot[11:9]),
        .req_tag        (bank_req_tag[79:60]),
        .req_value      (bank_req_value[223:168]),
        .req_fill_dirty (bank_req_fill_dirty[3]),
        .req_fill_failed (bank_req_fill_failed[3]),
        .req_merge      (bank_req_merge[3]),
        .fill_data      (fill_data),
        .inj_arm        (bank_inj_arm[3]),
        .inj_word       (inj_word),
        .inj_double     (inj_double),
        .rsp_valid      (bank_rsp_valid[3]),
        .rsp_kind       (bank_rsp_kind[11:9]),
        .rsp_reason     (bank_rsp_reason[7:6]),
        .rsp_op         (bank_rsp_op[11:9]),
        .rsp_node       (bank_rsp_node[119:90]),
        .rsp_tag        (bank_rsp_tag[79:60]),
        .rsp_counter    (bank_rsp_counter[223:168]),
        .rsp_dirty      (bank_rsp_dirty[3]),
        .rsp_saturated  (bank_rsp_saturated[3]),
        .rsp_error      (bank_rsp_error[3]),
        .wq_credit      (wq_credit[3]),
        .fill_dropped   (),
        .wb_valid       (bank_wb_valid[3]),
        .wb_node        (bank_wb_node[119:90]),
        .wb_data        (bank_wb_data[2047:1536]),
        .wb_poison      (bank_wb_poison[3])
    );

    // ROOT UNIT
    wire        root_rsp_valid;
    wire [2:0]  root_rsp_kind;
    wire [2:0]  root_rsp_op;
    wire [29:0] root_rsp_node;
    wire [19:0] root_rsp_tag;
    wire [55:0] root_rsp_counter;
    wire        root_rsp_saturated;

    wire        root_read_enable;
    wire [5:0]  root_read_address;
    wire [63:0] root_read_data;
    wire        root_write_enable;
    wire [5:0]  root_write_address;
    wire [63:0] root_write_data;

    itree_rf_64x64 u_root_counters (
        .clk           (clk),
        .read_enable   (root_read_enable),
        .read_address  (root_read_address),
        .read_data     (root_read_data),
        .write_enable  (root_write_enable),
        .write_address (root_write_address),
        .write_data    (root_write_data)
    );

    itree_root u_root (
        .clk                (clk),
        .rst                (north_rst),
        .scan_en            (scan_en),
        .req_valid          (root_req_valid),
        .req_op             (root_req_op),
        .req_index          (root_req_index),
        .req_node           (root_req_node),
        .req_tag            (root_req_tag),
        .write_valid        (root_write_valid),
        .write_index        (root_write_index),
        .write_value        (root_write_value),
        .clear              (clear),
        .file_read_enable   (root_read_enable),
        .file_read_address  (root_read_address),
        .file_read_data     (root_read_data),
        .file_write_enable  (root_write_enable),
        .file_write_address (root_write_address),
        .file_write_data    (root_write_data),
        .rsp_valid          (root_rsp_valid),
        .rsp_kind           (root_rsp_kind),
        .rsp_op             (root_rsp_op),
        .rsp_node           (root_rsp_node),
        .rsp_tag            (root_rsp_tag),
        .rsp_counter        (root_rsp_counter),
        .rsp_saturated      (root_rsp_saturated)
    );

    // DIRECT PIPE
    wire        direct_valid;
    wire [1:0]  direct_status;
    wire [13:0] direct_id;

    itree_direct u_direct (
        .clk          (clk),
        .rst          (north_rst),
        .issue_valid  (direct_issue_valid),
        .issue_status (direct_issue_status),
        .issue_id     (direct_issue_id),
        .grant_valid  (direct_valid),
        .grant_status (direct_status),
        .grant_id     (direct_id)
    );

    // RESULTS
    wire         wb_valid;
    wire [29:0]  wb_node;
    wire [511:0] wb_data;
    wire         wb_poison;

    itree_result u_result (
        .clk            (clk),
        .rst            (north_rst),
        .grant_rst      (grant_rst),
        .scan_en        (scan_en),
        .bank_valid     (bank_rsp_valid),
        .bank_kind      (bank_rsp_kind),
        .bank_reason    (bank_rsp_reason),
        .bank_op        (bank_rsp_op),
        .bank_node      (bank_rsp_node),
        .bank_tag       (bank_rsp_tag),
        .bank_counter   (bank_rsp_counter),
        .bank_dirty     (bank_rsp_dirty),
        .bank_saturated (bank_rsp_saturated),
        .bank_error     (bank_rsp_error),
        .bank_wb_valid  (bank_wb_valid),
        .bank_wb_node   (bank_wb_node),
        .bank_wb_data   (bank_wb_data),
        .bank_wb_poison (bank_wb_poison),
        .root_valid     (root_rsp_valid),
        .root_kind      (root_rsp_kind),
        .root_op        (root_rsp_op),
        .root_node      (root_rsp_node),
        .root_tag       (root_rsp_tag),
        .root_counter   (root_rsp_counter),
        .root_saturated (root_rsp_saturated),
        .direct_valid   (direct_valid),
        .direct_status  (direct_status),
        .direct_id      (direct_id),
        .walk_step      (walk_step),
        .walk_outcome   (walk_outcome),
        .walk_buffer    (walk_buffer),
        .fetch_wake_valid (fetch_wake_valid),
        .fetch_wake_node (fetch_wake_node),
        .fetch_wake_kind (fetch_wake_kind),
        .res_valid      (res_valid),
        .res_kind       (res_kind),
        .res_reason     (res_reason),
        .res_op         (res_op),
        .res_node       (res_node),
        .res_tag        (res_tag),
        .res_counter    (res_counter),
        .res_dirty      (res_dirty),
        .res_error      (res_error),
        .res_saturated  (res_saturated),
        .res_resv       (res_resv),
        .wake_valid     (wake_valid),
        .wake_node      (wake_node),
        .wake_kind      (wake_kind),
        .probe_valid    (),
        .probe_buffer   (),
        .wb_valid       (wb_valid),
        .wb_node        (wb_node),
        .wb_data        (wb_data),
        .wb_poison      (wb_poison),
        .gnt_valid      (gnt_valid),
        .gnt_data       (gnt_data)
    );

    // RESULT COPIES FOR THE FETCH UNIT
    // Each bank's result is registered in the channel at its north edge, and the root
    // unit's next to it, before the fetch unit uses them. The grant path does not wait for
    // these copies, and the router delays the walk outcome by the same cycle. A copy is
    // cleared when its source has no result, so the copies merge by OR alone on their
    // way south.
    wire [4:0] copy_load = {5{!north_rst}} & {root_rsp_valid, bank_rsp_valid};

    reg  [4:0]   copy_valid;
    reg  [14:0]  copy_kind;
    reg  [14:0]  copy_op;
    reg  [9:0]   copy_buffer;
    reg  [279:0] copy_counter;
    reg  [3:0]   copy_error;

    wire [14:0]  source_kind    = {root_rsp_kind, bank_rsp_kind};
    wire [14:0]  source_op      = {root_rsp_op, bank_rsp_op};
    wire [9:0]   source_buffer  = {root_rsp_tag[1:0], bank_rsp_tag[61:60], bank_rsp_tag[41:40], bank_rsp_tag[21:20], bank_rsp_tag[1:0]};
    wire [279:0] source_counter = {root_rsp_counter, bank_rsp_counter};

    integer copy;

    always @(posedge clk) begin
        copy_valid <= copy_load;
        copy_error <= copy_load[3:0] & bank_rsp_error;
        for (copy = 0; copy < 5; copy = copy + 1) begin
            copy_kind[3*copy +: 3]      <= {3{copy_load[copy]}} & source_kind[3*copy +: 3];
            copy_op[3*copy +: 3]        <= {3{copy_load[copy]}} & source_op[3*copy +: 3];
            copy_buffer[2*copy +: 2]    <= {2{copy_load[copy]}} & source_buffer[2*copy +: 2];
            copy_counter[56*copy +: 56] <= {56{copy_load[copy]}} & source_counter[56*copy +: 56];
        end
    end

    integer source;

    reg [2:0]  late_kind;
    reg [2:0]  late_op;
    reg [1:0]  late_buffer;
    reg [55:0] late_counter;

    always @(*) begin
        late_kind    = 3'd0;
        late_op      = 3'd0;
        late_buffer  = 2'd0;
        late_counter = 56'd0;
        for (source = 0; source < 5; source = source + 1) begin
            late_kind    = late_kind    | copy_kind[3*source +: 3];
            late_op      = late_op      | copy_op[3*source +: 3];
            late_buffer  = late_buffer  | copy_buffer[2*source +: 2];
            late_counter = late_counter | copy_counter[56*source +: 56];
        end
    end

    wire late_valid     = |copy_valid;
    wire late_error     = |copy_error;
    wire late_probe     = late_valid & fetch_step;
    wire late_fill_done = late_valid & (late_op == OP_FILL);

    // FETCH UNIT
    wire         read_valid;
    wire         read_ready;
    wire [1:0]   read_tag;
    wire [29:0]  read_node;
    wire [29:0]  held_query;
    wire         held_match;
    wire [3:0]   response_load;
    wire         response_valid;
    wire [1:0]   response_tag;
    wire [3:0]   buffer_release;

    wire         mac_free;
    wire         verify_valid;
    wire [1:0]   verify_tag;
    wire [447:0] verify_counters;
    wire [55:0]  verify_parent;
    wire [29:0]  verify_node;
    wire         sign_valid;
    wire         sign_tag;
    wire [447:0] sign_counters;
    wire [55:0]  sign_parent;
    wire [29:0]  sign_node;
    wire         answer_valid;
    wire [2:0]   answer_tag;
    wire [63:0]  answer_mac;

    itree_fetch u_fetch (
        .clk             (clk),
        .block_rst       (block_rst),
        .scan_en         (scan_en),
        .walk_valid      (walk_valid),
        .walk_node       (walk_node),
        .walk_minus      (walk_minus),
        .walk_value      (walk_value),
        .reserve_done    (reserve_done),
        .reserve_outcome (reserve_outcome),
        .reserve_buffer  (reserve_buffer),
        .probe_valid     (late_probe),
        .probe_kind      (late_kind),
        .probe_resv      (fetch_outcome),
        .probe_buffer    (fetch_buffer),
        .probe_error     (late_error),
        .probe_counter   (late_counter),
        .upg_valid       (upg_valid),
        .upg_node        (upg_node),
        .upg_counter     (upg_counter),
        .upg_incremented (upg_incremented),
        .fill_valid      (fill_valid),
        .fill_node       (fill_node),
        .fill_bank       (fill_bank),
        .fill_dirty      (fill_dirty),
        .fill_failed     (fill_failed),
        .fill_buffer     (fill_buffer),
        .fill_data       (fill_data),
        .fill_grant      (fill_grant),
        .fill_refuse     (fill_refuse),
        .result_valid    (late_fill_done),
        .result_buffer   (late_buffer),
        .result_error    (late_error),
        .wake_valid      (fetch_wake_valid),
        .wake_node       (fetch_wake_node),
        .wake_kind       (fetch_wake_kind),
        .buf_free        (buf_free),
        .read_valid      (read_valid),
        .read_ready      (read_ready),
        .read_tag        (read_tag),
        .read_node       (read_node),
        .held_query      (held_query),
        .held_match      (held_match),
        .link_load       (response_load),
        .link_data       (md_rsp_data),
        .link_valid      (response_valid),
        .link_tag        (response_tag),
        .buffer_release  (buffer_release),
        .verify_valid    (verify_valid),
        .verify_tag      (verify_tag),
        .mac_free        (mac_free),
        .verify_counters (verify_counters),
        .verify_parent   (verify_parent),
        .verify_node     (verify_node),
        .answer_valid    (answer_valid),
        .answer_tag      (answer_tag),
        .answer_mac      (answer_mac)
    );

    // WRITE-BACK UNIT
    wire         write_valid;
    wire         write_ready;
    wire         write_tag;
    wire [29:0]  write_node;
    wire [511:0] write_data;

    itree_writeback u_writeback (
        .clk           (clk),
        .block_rst     (block_rst),
        .por           (port_por),
        .scan_en       (scan_en),
        .wb_return     (wb_return),
        .fill_done     (late_fill_done),
        .wb_valid      (wb_valid),
        .wb_node       (wb_node),
        .wb_data       (wb_data),
        .wb_poison     (wb_poison),
        .held_query    (held_query),
        .held_match    (held_match),
        .sign_valid    (sign_valid),
        .sign_tag      (sign_tag),
        .verify_valid  (verify_valid),
        .mac_free      (mac_free),
        .sign_counters (sign_counters),
        .sign_parent   (sign_parent),
        .sign_node     (sign_node),
        .answer_valid  (answer_valid),
        .answer_tag    (answer_tag),
        .answer_mac    (answer_mac),
        .write_valid   (write_valid),
        .write_ready   (write_ready),
        .write_tag     (write_tag),
        .write_node    (write_node),
        .write_data    (write_data),
        .err_valid     (err_valid),
        .err_node      (err_node)
    );

    // LINK AND MAC PORTS
    itree_link u_link (
        .clk            (clk),
        .por            (port_por),
        .block_rst      (block_rst),
        .quiesce        (port_quiesce),
        .scan_en        (scan_en),
        .tree_base      (tree_base),
        .read_valid     (read_valid),
        .read_ready     (read_ready),
        .read_tag       (read_tag),
        .read_node      (read_node),
        .write_valid    (write_valid),
        .write_ready    (write_ready),
        .write_tag      (write_tag),
        .write_node     (write_node),
        .write_data     (write_data),
        .response_load  (response_load),
        .response_valid (response_valid),
        .response_tag   (response_tag),
        .buffer_release (buffer_release),
        .link_idle      (link_idle),
        .md_req_valid   (md_req_valid),
        .md_req_write   (md_req_write),
        .md_req_tag     (md_req_tag),
        .md_req_addr    (md_req_addr),
        .md_req_data    (md_req_data),
        .md_req_credit  (md_req_credit),
        .md_rsp_valid   (md_rsp_valid),
        .md_rsp_tag     (md_rsp_tag),
        .md_rsp_credit  (md_rsp_credit)
    );

    itree_mac_port u_mac_port (
        .clk             (clk),
        .por             (port_por),
        .quiesce         (port_quiesce),
        .scan_en         (scan_en),
        .channel         (ring_node_id),
        .mac_free        (mac_free),
        .verify_valid    (verify_valid),
        .verify_tag      (verify_tag),
        .verify_counters (verify_counters),
        .verify_parent   (verify_parent),
        .verify_node     (verify_node),
        .sign_valid      (sign_valid),
        .sign_tag        (sign_tag),
        .sign_counters   (sign_counters),
        .sign_parent     (sign_parent),
        .sign_node       (sign_node),
        .answer_valid    (answer_valid),
        .answer_tag      (answer_tag),
        .answer_mac      (answer_mac),
        .mac_idle        (mac_idle),
        .mac_req_valid   (mac_req_valid),
        .mac_req_ready   (mac_req_ready),
        .mac_req_data    (mac_req_data),
        .mac_req_last    (mac_req_last),
        .mac_rsp_valid   (mac_rsp_valid),
        .mac_rsp_tag     (mac_rsp_tag),
        .mac_rsp_data    (mac_rsp_data)
    );

endmodule
