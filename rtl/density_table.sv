module density_table #(
    parameter int ENGINES = 8
) (
    input  logic                  clk,
    input  logic                  scan_en,
    input  logic                  front_valid,
    input  logic [5:0]            front_entry,
    input  logic [9:0]            front_value,
    input  logic                  back_valid,
    input  logic [5:0]            back_entry,
    input  logic [9:0]            back_value,
    input  logic                  load,
    input  logic [3*ENGINES-1:0]  read_group,
    input  logic [4*ENGINES-1:0]  read_ring,
    output logic [10*ENGINES-1:0] read_density
);

    logic [9:0] shadow [8][12];
    logic [9:0] active [8][12];

    // every entry has its own shadow gate and its own active gate, so that
    // the entries need no enable mux. The flow clocks both gates of an entry
    // from one net of the tree, which keeps the copy from shadow to active,
    // with no logic between the flops, off the hold repair. Each gate drives
    // its ten flops with no buffer, over up to 60 um, so it is an ICGx4
    for (genvar g = 0; g < 8; g++) begin : write_group
        logic       port_valid;
        logic [5:0] port_entry;
        logic [9:0] port_value;

        assign port_valid = (g < 4) ? front_valid : back_valid;
        assign port_entry = (g < 4) ? front_entry : back_entry;
        assign port_value = (g < 4) ? front_value : back_value;

        for (genvar r = 0; r < 12; r++) begin : entry
            logic       hit;
            logic       shadow_clk;
            logic       active_clk;
            logic [9:0] shadow_value;
            logic [9:0] active_value;

            assign hit = port_valid & (port_entry == 6'((g % 4) * 12 + r));

            clock_gate #(
                .DRIVE (4)
            ) u_shadow_gate (
                .clk         (clk),
                .enable      (hit),
                .test_enable (scan_en),
                .gated_clk   (shadow_clk)
            );

            clock_gate #(
                .DRIVE (4)
            ) u_active_gate (
                .clk         (clk),
                .enable      (load),
                .test_enable (scan_en),
                .gated_clk   (active_clk)
            );

            always_ff @(posedge shadow_clk) begin
                shadow_value <= port_value;
            end

            always_ff @(posedge active_clk) begin
                active_value <= shadow_value;
            end

            assign shadow[g][r] = shadow_value;
            assign active[g][r] = active_value;
        end
    end

    // read ports: ring select, then layer group select
    for (genvar e = 0; e < ENGINES; e++) begin : port
        logic [2:0] index_group;
        logic [3:0] index_ring;
        logic [2:0] middle_group;
        logic [9:0] middle [8];
        logic [9:0] density;

        always_ff @(posedge clk) begin
            index_group <= read_group[3*e +: 3];
            index_ring <= read_ring[4*e +: 4];
        end

        for (genvar g = 0; g < 8; g++) begin : column
            logic [9:0] row [16];
            logic [9:0] selected;

            for (genvar r = 0; r < 16; r++) begin : ring
                assign row[r] = (r < 12) ? active[g][r % 12] : 10'd0;
            end

            always_ff @(posedge clk) begin
                selected <= row[index_ring];
            end

            assign middle[g] = selected;
        end

        always_ff @(posedge clk) begin
            middle_group <= index_group;
            density <= middle[middle_group];
        end

        assign read_density[10*e +: 10] = density;
    end

endmodule
