Hand-off views of `isolation_unit`, written by `make views` from the views in `build/isolation_unit/raw_views`
(finish key f5352d439caa) and from `build/isolation_unit/6_final.odb`. Do not edit them, run `make views` again.

The Liberty views are those of `flow/views.tcl` with the derates of the `func` constraints
added to every setup and hold arc, by the difference between the routed figures with and
without the derates (`flow/derate_views.tcl`, `flow/derate_liberty.py`). The clock-to-output
and clock tree arcs are unchanged. The other files are copies.

Each addition is exact at the routed figure for no transition at the pins, as the model
is written. At a transition of 80 ps on every input and clock pin the additions move by
at most the last column.

| corner | arc | values | largest added (ps) | median (ps) | least (ps) | largest at | moved at 80 ps (ps) |
|---|---|---|---|---|---|---|---|
| SS | setup | 400 | 146.92 | 14.64 | 10.90 | `scan_en rise to clk` | +1.84 (`cell_back_tdata[4] rise to clk`) |
| SS | hold | 394 | 72.92 | 14.94 | 12.34 | `scan_en rise to ring_clk` | +1.84 (`scan_in[2] rise to clk`) |
| FF | setup | 400 | 85.37 | 9.60 | 7.65 | `scan_en fall to clk` | +1.43 (`scan_in[7] fall to clk`) |
| FF | hold | 394 | 42.86 | 9.85 | 8.18 | `scan_en fall to ring_clk` | +1.43 (`cell_back_tdata[60] fall to clk`) |

Sign-off's port driver gives transitions up to 18.8 ps at the data inputs (`cell_back_tdata[60]`) and 206.4 ps at the clock pins (`ring_clk`) at SS, and 9.0 ps at the data inputs (`cell_back_tdata[60]`) and 91.1 ps at the clock pins (`ring_clk`) at FF.
