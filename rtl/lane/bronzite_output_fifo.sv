module bronzite_output_fifo (
    input  logic        core_clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        fifo_write,
    input  logic        fifo_partial,
    input  logic [31:0] fifo_data,
    input  logic [1:0]  fifo_count,
    input  logic        fifo_end,
    input  logic [5:0]  fifo_program,
    output logic        fifo_full,

    output logic [7:0]  lout_data,
    output logic        lout_valid,
    output logic        lout_start,
    output logic        lout_end,
    input  logic        lout_ready,
    output logic        lout_packet_ready
);

    typedef struct packed {
        logic [5:0]  program_number;
        logic        last;
        logic [1:0]  count;
        logic [31:0] data;
    } row_t;

    row_t        row [16];
    logic [15:0] row_clk;
    logic [3:0]  write_pointer;
    logic [3:0]  read_pointer;
    logic [4:0]  used;
    logic [4:0]  packets;
    logic [1:0]  byte_index;
    logic        in_packet;
    row_t        head;
    logic        advance;
    logic        pop;
    logic        packet_done;
    logic [7:0]  head_byte;

    for (genvar i = 0; i < 16; i++) begin : g_row
        bronzite_clock_gate u_gate (
            .clk         (core_clk),
            .enable      (fifo_write && write_pointer == i[3:0]),
            .test_enable (scan_en),
            .gated_clk   (row_clk[i])
        );

        row_t value;

        always_ff @(posedge row_clk[i]) begin
            value <= {fifo_program, fifo_end, fifo_count, fifo_data};
        end

        assign row[i] = value;
    end

    assign fifo_full = used == 5'd16;
    assign head = row[read_pointer];
    assign advance = !lout_valid || lout_ready;
    assign pop = advance && used != 5'd0 && in_packet && byte_index == head.count;
    assign packet_done = lout_valid && lout_ready && lout_end;

    always_comb begin
        case (byte_index)
            2'd0: head_byte = head.data[31:24];
            2'd1: head_byte = head.data[23:16];
            2'd2: head_byte = head.data[15:8];
            default: head_byte = head.data[7:0];
        endcase
    end

    always_ff @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= '0;
            read_pointer <= '0;
            used <= '0;
            packets <= '0;
            byte_index <= '0;
            in_packet <= 1'b0;
            lout_valid <= 1'b0;
            lout_data <= '0;
            lout_start <= 1'b0;
            lout_end <= 1'b0;
        end else begin
            // a partial row is written again in place, and counts only once it is full
            if (fifo_write && !fifo_partial) begin
                write_pointer <= write_pointer + 4'd1;
            end
            used <= used + {4'd0, fifo_write && !fifo_partial} - {4'd0, pop};
            packets <= packets + {4'd0, fifo_write && !fifo_partial && fifo_end} - {4'd0, packet_done};

            // the program byte goes out ahead of every packet
            if (advance) begin
                if (used == 5'd0) begin
                    lout_valid <= 1'b0;
                end else if (!in_packet) begin
                    lout_valid <= 1'b1;
                    lout_data <= {2'b00, head.program_number};
                    lout_start <= 1'b1;
                    lout_end <= 1'b0;
                    in_packet <= 1'b1;
                end else begin
                    lout_valid <= 1'b1;
                    lout_data <= head_byte;
                    lout_start <= 1'b0;
                    lout_end <= head.last && byte_index == head.count;
                    if (byte_index == head.count) begin
                        byte_index <= '0;
                        read_pointer <= read_pointer + 4'd1;
                        in_packet <= !head.last;
                    end else begin
                        byte_index <= byte_index + 2'd1;
                    end
                end
            end
        end
    end

    assign lout_packet_ready = packets != 5'd0;

endmodule
