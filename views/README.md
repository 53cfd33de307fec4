Hand-off views of `isolation_unit`, written by `make views` from the views in `build/isolation_unit/raw_views`
(finish key bd06b1c2d24d) and from `build/isolation_unit/6_final.odb`. Do not edit them, run `make views` again.

The Liberty views are those of `flow/views.tcl` with the derates of the `func` constraints
added to every setup and hold arc, by the difference between the routed figures with and
without the derates (`flow/derate_views.tcl`, `flow/derate_liberty.py`). The clock-to-output
and clock tree arcs are unchanged. The other files are copies.

Each addition is exact at the routed figure for no transition at the pins, as the model
is written. At a transition of 80 ps on every input and clock pin the additions move by
at most the last column.

| corner | arc | values | largest added (ps) | median (ps) | least (ps) | largest at | moved at 80 ps (ps) |
|---|---|---|---|---|---|---|---|
| SS | setup | 400 | 56.22 | 13.76 | 11.39 | `scan_en rise to clk` | +1.84 (`scan_in[1] rise to clk`) |
| SS | hold | 394 | 21.16 | 14.00 | 12.40 | `scan_in[0] fall to clk` | +1.83 (`scan_in[0] rise to clk`) |
| FF | setup | 400 | 34.77 | 8.62 | 7.79 | `scan_en fall to clk` | +1.43 (`scan_in[1] fall to clk`) |
| FF | hold | 394 | 12.97 | 8.79 | 8.16 | `scan_in[0] fall to clk` | +1.42 (`scan_in[1] fall to clk`) |

Sign-off's port driver gives transitions up to 19.1 ps at the data inputs (`cell_back_tdata[62]`) and 216.0 ps at the clock pins (`ring_clk`) at SS, and 9.0 ps at the data inputs (`cell_back_tdata[62]`) and 95.3 ps at the clock pins (`ring_clk`) at FF.
