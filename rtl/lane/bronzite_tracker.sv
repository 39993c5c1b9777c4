module bronzite_tracker (
    input  logic        core_clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        component_valid,
    input  logic        vector_index,
    input  logic        vertical,
    input  logic        negative,
    input  logic [4:0]  magnitude,
    input  logic [7:0]  residual,
    input  logic [3:0]  residual_size,
    input  logic        halve,
    input  logic        copy,
    input  logic        reset_predictors,
    input  logic        macroblock_begin,

    output logic        vector_nonzero,
    output logic        predictors_zero
);

    logic signed [12:0] pmv [4];

    // prediction and size of the differential
    logic [1:0]         index;
    logic signed [12:0] prediction;
    logic               stage_valid;
    logic [1:0]         stage_index;
    logic               stage_halve;
    logic               stage_copy;
    logic               stage_negative;
    logic               stage_still;
    logic [3:0]         stage_size;
    logic signed [12:0] stage_prediction;
    logic [12:0]        stage_delta;

    assign index = {vector_index, vertical};
    assign prediction = halve ? (pmv[index] >>> 1) : pmv[index];

    // the differential less one, whose missing one enters the sum as its carry
    logic stage_clk;

    // the gate stays open in reset, so that these registers also clear on a clock edge when
    // the reset was already low at power-up and never had a falling edge
    bronzite_clock_gate u_stage_gate (
        .clk         (core_clk),
        .enable      (component_valid || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (stage_clk)
    );

    always_ff @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_valid <= 1'b0;
        end else begin
            stage_valid <= component_valid;
        end
    end

    always_ff @(posedge stage_clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_index <= 2'd0;
            stage_halve <= 1'b0;
            stage_copy <= 1'b0;
            stage_negative <= 1'b0;
            stage_still <= 1'b0;
            stage_size <= 4'd0;
            stage_prediction <= 13'sd0;
            stage_delta <= 13'd0;
        end else begin
            stage_index <= index;
            stage_halve <= halve;
            stage_copy <= copy;
            stage_negative <= negative;
            stage_still <= magnitude == 5'd0;
            stage_size <= residual_size;
            stage_prediction <= prediction;
            stage_delta <= (13'(magnitude - 5'd1) << residual_size) | 13'(residual);
        end
    end

    // sum, wrapped into the range of the f_code
    // the range is a power of two, so the wrap keeps the low bits of a thirteen-bit sum and extends their sign
    logic [12:0]        operand;
    logic [12:0]        sum;
    logic [12:0]        low_mask;
    logic               sign;
    logic signed [12:0] vector;
    logic signed [12:0] stored;
    logic               zero;

    assign operand = stage_still ? 13'd0 : (stage_negative ? ~stage_delta : stage_delta);
    assign sum = stage_prediction + operand + {12'd0, !stage_still && !stage_negative};
    assign low_mask = ~(13'h1FFF << (stage_size + 4'd5));

    always_comb begin
        case (stage_size)
            4'd0:    sign = sum[4];
            4'd1:    sign = sum[5];
            4'd2:    sign = sum[6];
            4'd3:    sign = sum[7];
            4'd4:    sign = sum[8];
            4'd5:    sign = sum[9];
            4'd6:    sign = sum[10];
            4'd7:    sign = sum[11];
            default: sign = sum[12];
        endcase
    end

    assign vector = sign ? (sum | ~low_mask) : (sum & low_mask);
    assign zero = vector == 13'sd0;
    assign stored = stage_halve ? (vector <<< 1) : vector;

    // predictor bank
    logic pmv_clk;

    bronzite_clock_gate u_pmv_gate (
        .clk         (core_clk),
        .enable      (reset_predictors || stage_valid || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (pmv_clk)
    );

    always_ff @(posedge pmv_clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int i = 0; i < 4; i++) begin
                pmv[i] <= 13'sd0;
            end
        end else if (reset_predictors) begin
            for (int i = 0; i < 4; i++) begin
                pmv[i] <= 13'sd0;
            end
        end else begin
            pmv[stage_index] <= stored;
            if (stage_copy) begin
                pmv[{1'b1, stage_index[0]}] <= stored;
            end
        end
    end

    always_ff @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            vector_nonzero <= 1'b0;
        end else if (macroblock_begin) begin
            vector_nonzero <= 1'b0;
        end else if (stage_valid && !stage_index[1] && !zero) begin
            vector_nonzero <= 1'b1;
        end
    end

    assign predictors_zero = (pmv[0] == 13'sd0) && (pmv[1] == 13'sd0) && (pmv[2] == 13'sd0) && (pmv[3] == 13'sd0);

endmodule
