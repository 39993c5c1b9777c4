module bronzite_front_output (
    input  logic        core_clk,
    input  logic        rst_n,
    input  logic        port_rst_n,
    input  logic        scan_en,

    input  logic [5:0]  req_length,
    input  logic        req_append,
    input  logic        req_tail,
    input  logic        req_residual,
    input  logic [31:0] req_data,
    input  logic        req_flush,
    input  logic        req_clear,
    input  logic        req_mark,

    output logic [5:0]  count_length,
    output logic        count_tail,
    output logic        count_residual,

    output logic        stall,
    output logic        drained,

    output logic        ring_wr_valid,
    output logic [31:0] ring_wr_data,
    input  logic        ring_wr_ready,
    output logic        ring_mark
);

    // stage
    logic [5:0]  stage_length;
    logic        stage_append;
    logic        stage_tail;
    logic        stage_residual;
    logic [31:0] stage_data;
    logic        stage_flush;
    logic        stage_clear;
    logic        stage_busy;

    always_ff @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_length <= 6'd0;
            stage_append <= 1'b0;
            stage_tail <= 1'b0;
            stage_residual <= 1'b0;
            stage_flush <= 1'b0;
            stage_clear <= 1'b0;
            ring_mark <= 1'b0;
        end else begin
            stage_length <= req_length;
            stage_append <= req_append;
            stage_tail <= req_tail;
            stage_residual <= req_residual;
            stage_flush <= req_flush;
            stage_clear <= req_clear;
            ring_mark <= req_mark;
        end
    end

    always_ff @(posedge core_clk) begin
        stage_data <= req_data;
    end

    assign count_length = stage_length;
    assign count_tail = stage_tail;
    assign count_residual = stage_residual;

    // bit packing
    logic [31:0] residue_q;
    logic [5:0]  residue_length_q;
    logic        residue_flush_q;
    logic [31:0] append_mask;
    logic [31:0] append_bits;
    logic [5:0]  append_length;
    logic [63:0] combined;
    logic [6:0]  total;
    logic        full_word;
    logic [31:0] rest;
    logic [5:0]  rest_length;
    logic        push;
    logic [31:0] push_word;

    assign append_length = stage_append ? stage_length : 6'd0;
    assign append_mask = 32'(~(64'h0000_0000_FFFF_FFFF >> append_length));
    assign append_bits = stage_data & append_mask;
    assign combined = {residue_q, 32'd0} | ({append_bits, 32'd0} >> residue_length_q);
    assign total = {1'b0, residue_length_q} + {1'b0, append_length};
    assign full_word = total[6] || total[5];
    assign rest = full_word ? combined[31:0] : combined[63:32];
    assign rest_length = full_word ? 6'(total - 7'd32) : total[5:0];

    // a flush that meets a full word leaves its last word for the next cycle, which never carries bits
    always_comb begin
        push = 1'b0;
        push_word = combined[63:32];
        if (residue_flush_q) begin
            push = 1'b1;
            push_word = residue_q;
        end else if (full_word) begin
            push = 1'b1;
        end else if (stage_flush && (rest_length != 6'd0)) begin
            push = 1'b1;
        end
    end

    always_ff @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            residue_q <= 32'd0;
            residue_length_q <= 6'd0;
            residue_flush_q <= 1'b0;
        end else if (residue_flush_q || stage_clear) begin
            residue_q <= 32'd0;
            residue_length_q <= 6'd0;
            residue_flush_q <= 1'b0;
        end else if (stage_flush) begin
            residue_q <= full_word ? rest : 32'd0;
            residue_length_q <= full_word ? rest_length : 6'd0;
            residue_flush_q <= full_word && (rest_length != 6'd0);
        end else begin
            residue_q <= rest;
            residue_length_q <= rest_length;
        end
    end

    assign stage_busy = stage_append || stage_flush || stage_clear || residue_flush_q;

    // word queue
    logic [31:0] words [4];
    logic [1:0]  word_write_q;
    logic [1:0]  word_read_q;
    logic [2:0]  word_count_q;
    logic        pop;
    logic [2:0]  word_count_next;

    for (genvar i = 0; i < 4; i++) begin : g_word
        logic        row_clk;
        logic [31:0] value;

        bronzite_clock_gate u_gate (
            .clk         (core_clk),
            .enable      (push && word_write_q == i[1:0]),
            .test_enable (scan_en),
            .gated_clk   (row_clk)
        );

        always_ff @(posedge row_clk) begin
            value <= push_word;
        end

        assign words[i] = value;
    end

    assign ring_wr_valid = (word_count_q != 3'd0);
    assign ring_wr_data = words[word_read_q];
    assign pop = ring_wr_valid && ring_wr_ready;
    assign word_count_next = word_count_q + 3'(push) - 3'(pop);

    always_ff @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            word_write_q <= 2'd0;
            word_read_q <= 2'd0;
            word_count_q <= 3'd0;
            stall <= 1'b0;
        end else begin
            word_write_q <= word_write_q + 2'(push);
            word_read_q <= word_read_q + 2'(pop);
            word_count_q <= word_count_next;
            stall <= (word_count_next >= 3'd2);
        end
    end

    // records and drops wait here until every earlier word is in the ring
    assign drained = (word_count_q == 3'd0) && !stage_busy;

    always_ff @(posedge core_clk) begin
        if (rst_n && port_rst_n) begin
            assert (word_count_next <= 3'd4) else $error("front output word queue overflow");
            assert (!(residue_flush_q && stage_append)) else $error("front output bits behind a pending flush");
            assert (!(ring_mark && (word_count_q != 3'd0))) else $error("front output mark behind unwritten words");
        end
    end

endmodule
