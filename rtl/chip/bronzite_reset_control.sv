module bronzite_reset_control (
    input  logic core_clk,
    input  logic if_clk,
    input  logic rst_n,
    input  logic test_mode,
    input  logic core_soft_start,
    input  logic if_soft_toggle,
    output logic core_hard_rst_n,
    output logic core_rst_n,
    output logic if_rst_n
);

    localparam logic [3:0] SOFT_CYCLES = 4'd15;

    logic if_hard_rst_n;

    bronzite_reset_sync u_core_sync (
        .clk       (core_clk),
        .rst_n_in  (rst_n),
        .test_mode (test_mode),
        .rst_n_out (core_hard_rst_n)
    );

    bronzite_reset_sync u_if_sync (
        .clk       (if_clk),
        .rst_n_in  (rst_n),
        .test_mode (test_mode),
        .rst_n_out (if_hard_rst_n)
    );

    // core soft reset
    logic [3:0] core_remaining;
    logic       core_released;

    always_ff @(posedge core_clk or negedge core_hard_rst_n) begin
        if (!core_hard_rst_n) begin
            core_remaining <= '0;
            core_released <= 1'b0;
        end else begin
            if (core_soft_start) begin
                core_remaining <= SOFT_CYCLES;
            end else if (core_remaining != 4'd0) begin
                core_remaining <= core_remaining - 4'd1;
            end
            core_released <= !core_soft_start && core_remaining == 4'd0;
        end
    end

    // core_released is also gated by the hard reset, which changes nothing in silicon, where its clear
    // acts as a level. A simulation that starts with core_hard_rst_n already low gives the clear no edge,
    // and the lanes would leave reset with a random start of core_released until the first clock edge.
    bronzite_reset_mux u_core_bypass (
        .rst_n      (core_released && core_hard_rst_n),
        .test_rst_n (rst_n),
        .test_mode  (test_mode),
        .rst_n_out  (core_rst_n)
    );

    // interface soft reset, started from the register file in core_clk
    logic       if_toggle_synced;
    logic       if_toggle_seen;
    logic       if_start;
    logic [3:0] if_remaining;
    logic       if_released;

    bronzite_sync u_if_toggle_sync (
        .clk   (if_clk),
        .rst_n (if_hard_rst_n),
        .d     (if_soft_toggle),
        .q     (if_toggle_synced)
    );

    assign if_start = if_toggle_synced != if_toggle_seen;

    always_ff @(posedge if_clk or negedge if_hard_rst_n) begin
        if (!if_hard_rst_n) begin
            if_toggle_seen <= 1'b0;
            if_remaining <= '0;
            if_released <= 1'b0;
        end else begin
            if_toggle_seen <= if_toggle_synced;
            if (if_start) begin
                if_remaining <= SOFT_CYCLES;
            end else if (if_remaining != 4'd0) begin
                if_remaining <= if_remaining - 4'd1;
            end
            if_released <= !if_start && if_remaining == 4'd0;
        end
    end

    bronzite_reset_mux u_if_bypass (
        .rst_n      (if_released),
        .test_rst_n (rst_n),
        .test_mode  (test_mode),
        .rst_n_out  (if_rst_n)
    );

endmodule
