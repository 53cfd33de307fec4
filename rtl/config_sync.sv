module config_sync (
    input  logic        clk,
    input  logic        reset,
    input  logic        scan_en,
    input  logic        ring_running,
    input  logic        load_toggle,
    input  logic [59:0] holding,
    input  logic        holding_valid,
    input  logic        apply,
    output logic        reload_request,
    output logic [59:0] configuration,
    output logic        configuration_valid
);

    localparam int REQUEST_DELAY = 24;

    logic        toggle_synced;
    logic        toggle_seen;
    logic        toggle_edge;
    logic        capture;
    logic        pending_clk;
    logic [59:0] pending;
    logic        pending_valid;
    logic        configuration_clk;
    logic        configuration_load;
    logic [4:0]  request_count;

    // load toggle from the ring side
    sync_2ff u_toggle_sync (
        .clk (clk),
        .d   (load_toggle),
        .q   (toggle_synced)
    );

    // the edge flop follows the synchronizer through a reset, so a toggle that
    // came during the reset is dropped rather than taken at its end, when
    // holding may be changing
    always_ff @(posedge clk) begin
        toggle_seen <= toggle_synced;
    end

    assign toggle_edge = toggle_synced != toggle_seen;

    // no copy while the ring reset pin is low
    assign capture = toggle_edge && holding_valid && ring_running;

    // pending copy
    clock_gate u_pending_gate (
        .clk         (clk),
        .enable      (capture || reset),
        .test_enable (scan_en),
        .gated_clk   (pending_clk)
    );

    always_ff @(posedge pending_clk) begin
        if (reset)
            pending <= 60'd0;
        else
            pending <= holding;
    end

    always_ff @(posedge clk) begin
        if (reset)
            pending_valid <= 1'b0;
        else if (capture)
            pending_valid <= 1'b1;
        else if (apply)
            pending_valid <= 1'b0;
    end

    // configuration in use
    assign configuration_load = apply && pending_valid;

    clock_gate u_configuration_gate (
        .clk         (clk),
        .enable      (configuration_load || reset),
        .test_enable (scan_en),
        .gated_clk   (configuration_clk)
    );

    always_ff @(posedge configuration_clk) begin
        if (reset)
            configuration <= 60'd0;
        else
            configuration <= pending;
    end

    always_ff @(posedge clk) begin
        if (reset)
            configuration_valid <= 1'b0;
        else if (configuration_load)
            configuration_valid <= 1'b1;
    end

    // reload request after a reset
    // the request stays low for 24 cycles after the reset, at least 26 with the
    // reset itself and so longer than a ring_clk period, which lets the ring
    // side see the rise even when the request was high before the reset or two
    // resets come close together
    always_ff @(posedge clk) begin
        if (reset) begin
            reload_request <= 1'b0;
            request_count <= 5'd0;
        end else if (!reload_request) begin
            request_count <= request_count + 5'd1;
            if (request_count == 5'(REQUEST_DELAY - 1))
                reload_request <= 1'b1;
        end
    end

endmodule
