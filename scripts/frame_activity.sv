`ifndef FRAME_DUT
`define FRAME_DUT isolation_unit_tb.dut
`endif
`ifndef FRAME_ENGINES
`define FRAME_ENGINES 6
`endif

module frame_activity;

    localparam int ENGINES = `FRAME_ENGINES;

    logic               clk;
    logic [8:0]         frame_cycle;
    logic [7:0]         read_gate;
    logic [7:0]         write_gate;
    logic [7:0]         output_gate;
    logic [ENGINES-1:0] engine_gate;
    logic [95:0]        shadow_gate;
    logic [95:0]        active_gate;

    integer file = 0;
    longint cycle = 0;
    string path;

    assign clk = `FRAME_DUT.clk;
    assign frame_cycle = `FRAME_DUT.u_frame_control.frame_cycle;

    // gate enable pins
    for (genvar g = 0; g < 8; g++) begin : layer_group
        assign read_gate[g] = `FRAME_DUT.layer_group[g].u_sram.u_read_gate.enable;
        assign write_gate[g] = `FRAME_DUT.layer_group[g].u_sram.u_write_gate.enable;
        assign output_gate[g] = `FRAME_DUT.u_crossbar.layer_group[g].u_output_gate.enable;

        for (genvar r = 0; r < 12; r++) begin : entry
            assign shadow_gate[12 * g + r] = `FRAME_DUT.u_density_table.write_group[g].entry[r].u_shadow_gate.enable;
            assign active_gate[12 * g + r] = `FRAME_DUT.u_density_table.write_group[g].entry[r].u_active_gate.enable;
        end
    end

    for (genvar e = 0; e < ENGINES; e++) begin : engine
        assign engine_gate[e] = `FRAME_DUT.engine[e].u_engine.u_clock_gate.enable;
    end

    initial begin
        if (!$value$plusargs("activity=%s", path)) path = "activity.txt";
        file = $fopen(path, "w");
        if (file == 0) begin
            $display("FRAME ACTIVITY cannot open %s", path);
            $finish;
        end
    end

    // sampled at the rising edge, so the values are those that the gate
    // latches held while the clock was low
    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (file != 0) begin
            $fwrite(file, "C %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d\n", cycle,
                    `FRAME_DUT.core_reset, `FRAME_DUT.frame_active, `FRAME_DUT.results_enabled, `FRAME_DUT.scan_en,
                    frame_cycle, $countones(read_gate), $countones(write_gate), $countones(output_gate),
                    $countones(engine_gate), $countones(shadow_gate), $countones(active_gate));
        end
    end

    final begin
        if (file != 0) begin
            $fwrite(file, "END %0d\n", cycle);
            $fclose(file);
        end
    end

endmodule
