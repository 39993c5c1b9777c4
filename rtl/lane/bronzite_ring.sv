module bronzite_ring (
    input  logic        core_clk,
    input  logic        rst_n,
    input  logic        port_rst_n,
    input  logic        scan_en,

    input  logic        ring_wr_valid,
    input  logic [31:0] ring_wr_data,
    output logic        ring_wr_ready,
    input  logic        ring_mark,
    input  logic        ring_drop,

    output logic        write_request,
    output logic        write_urgent,
    output logic [8:0]  write_address,
    output logic [31:0] write_data,
    input  logic        write_grant,

    output logic        read_request,
    output logic [8:0]  read_address,
    input  logic        read_grant,
    input  logic        return_valid,
    input  logic [31:0] return_data,

    input  logic        record_words_valid,
    input  logic [8:0]  record_words,

    output logic        word_valid,
    output logic [31:0] word_data,
    input  logic        word_pop,

    output logic [9:0]  backlog_words
);

    localparam int RING_WORDS = 448;
    localparam logic [8:0] RING_BASE = 9'd64;

    logic        active;
    logic        accept;
    logic [8:0]  write_position;
    logic [8:0]  mark_position;
    logic [8:0]  since_mark;
    logic [8:0]  used;
    logic [9:0]  fetch_budget;
    logic [9:0]  budget_added;
    logic [9:0]  backlog_added;
    logic        copied;
    logic [8:0]  read_position;

    logic [31:0] word [4];
    logic [1:0]  word_write;
    logic [1:0]  word_read;
    logic [3:0]  word_clk;
    logic [2:0]  word_used;
    logic [2:0]  word_in_flight;
    logic [2:0]  used_after_pop;

    function automatic logic [8:0] next_position(input logic [8:0] position);
        return (position == 9'(RING_WORDS - 1)) ? 9'd0 : position + 9'd1;
    endfunction

    always_ff @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            active <= 1'b0;
        end else begin
            active <= 1'b1;
        end
    end

    // front words go straight to the macro, since the front queue already holds them until the grant
    assign write_request = ring_wr_valid && active && used != 9'(RING_WORDS);
    assign write_urgent = used == 9'd0 && fetch_budget != 10'd0;
    assign write_address = RING_BASE + write_position;
    assign write_data = ring_wr_data;
    assign ring_wr_ready = write_grant;
    assign accept = ring_wr_valid && write_grant;

    always_ff @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            write_position <= '0;
            mark_position <= '0;
            since_mark <= '0;
            used <= '0;
            fetch_budget <= '0;
            read_position <= '0;
        end else begin
            if (ring_drop) begin
                write_position <= mark_position;
                since_mark <= '0;
                used <= used - since_mark - {8'd0, read_grant};
            end else begin
                if (ring_mark) begin
                    mark_position <= write_position;
                    since_mark <= {8'd0, accept};
                end else begin
                    since_mark <= since_mark + {8'd0, accept};
                end
                if (accept) begin
                    write_position <= next_position(write_position);
                end
                used <= used + {8'd0, accept} - {8'd0, read_grant};
            end
            fetch_budget <= read_grant ? budget_added - 10'd1 : budget_added;
            if (read_grant) begin
                read_position <= next_position(read_position);
            end
        end
    end

    // a word offered in a drop cycle would be counted before the rollback
    assert property (@(posedge core_clk) disable iff (!rst_n || !port_rst_n) ring_drop |-> !accept);

    // packer read-ahead
    // the late grant only picks between two sums, and a copied word leaves the backlog a cycle after its pop
    assign budget_added = fetch_budget + (record_words_valid ? {1'b0, record_words} : 10'd0);
    assign backlog_added = backlog_words + (record_words_valid ? {1'b0, record_words} : 10'd0);
    assign used_after_pop = word_used - {2'b00, word_pop};
    assign read_request = fetch_budget != 10'd0 && used != 9'd0 && ({1'b0, word_used} + {1'b0, word_in_flight}) < 4'd4;
    assign read_address = RING_BASE + read_position;

    always_ff @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            word_used <= '0;
            word_in_flight <= '0;
            copied <= 1'b0;
            backlog_words <= '0;
        end else begin
            word_used <= used_after_pop + {2'b00, return_valid};
            word_in_flight <= word_in_flight + {2'b00, read_grant} - {2'b00, return_valid};
            copied <= word_pop;
            backlog_words <= copied ? backlog_added - 10'd1 : backlog_added;
        end
    end

    // returned words land by a write pointer, so a pop moves only the read pointer
    for (genvar i = 0; i < 4; i++) begin : g_word
        bronzite_clock_gate u_gate (
            .clk         (core_clk),
            .enable      (return_valid && word_write == i[1:0]),
            .test_enable (scan_en),
            .gated_clk   (word_clk[i])
        );

        logic [31:0] value;

        always_ff @(posedge word_clk[i]) begin
            value <= return_data;
        end

        assign word[i] = value;
    end

    always_ff @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            word_write <= '0;
            word_read <= '0;
        end else begin
            if (return_valid) begin
                word_write <= word_write + 2'd1;
            end
            if (word_pop) begin
                word_read <= word_read + 2'd1;
            end
        end
    end

    assign word_valid = word_used != 3'd0;
    assign word_data = word[word_read];

endmodule
