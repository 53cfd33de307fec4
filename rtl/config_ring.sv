module config_ring (
    input  logic        ring_clk,
    input  logic        ring_reset,
    input  logic        ring_in,
    input  logic        ring_shift,
    input  logic        ring_load,
    output logic        ring_out,
    input  logic        scan_en,
    input  logic        reload_request,
    output logic [59:0] holding,
    output logic        holding_valid,
    output logic        load_toggle
);

    logic [59:0] ring;
    logic        holding_clk;
    logic        request_synced;
    logic        request_seen;
    logic        request_edge;

    // shift register
    always_ff @(posedge ring_clk) begin
        if (ring_reset)
            ring <= 60'd0;
        else if (ring_shift)
            ring <= {ring_in, ring[59:1]};
    end

    assign ring_out = ring[0];

    // holding register, clocked by the reset too so that it is cleared
    clock_gate u_holding_gate (
        .clk         (ring_clk),
        .enable      (ring_load || ring_reset),
        .test_enable (scan_en),
        .gated_clk   (holding_clk)
    );

    always_ff @(posedge holding_clk) begin
        if (ring_reset)
            holding <= 60'd0;
        else
            holding <= ring;
    end

    always_ff @(posedge ring_clk) begin
        if (ring_reset)
            holding_valid <= 1'b0;
        else if (ring_load)
            holding_valid <= 1'b1;
    end

    // reload request from the core
    sync_2ff u_request_sync (
        .clk (ring_clk),
        .d   (reload_request),
        .q   (request_synced)
    );

    always_ff @(posedge ring_clk) begin
        if (ring_reset)
            request_seen <= 1'b0;
        else
            request_seen <= request_synced;
    end

    assign request_edge = request_synced != request_seen;

    // a load and a request in the same cycle give one toggle, which carries the new copy
    always_ff @(posedge ring_clk) begin
        if (ring_reset)
            load_toggle <= 1'b0;
        else if (ring_load || (request_edge && holding_valid))
            load_toggle <= !load_toggle;
    end

endmodule
