Hand-off views of `isolation_unit`, written by `make views` from the views in `build/eco/build/isolation_unit/raw_views`
(finish key 04755246f579) and from `build/eco/build/isolation_unit/6_final.odb`. Do not edit them, run `make views` again.

The Liberty views are those of `flow/views.tcl` with the derates of the `func` constraints
added to every setup and hold arc, by the difference between the routed figures with and
without the derates (`flow/derate_views.tcl`, `flow/derate_liberty.py`). The clock-to-output
and clock tree arcs are unchanged. The other files are copies.

Each addition is exact at the routed figure for no transition at the pins, as the model
is written. At a transition of 80 ps on every input and clock pin the additions move by
at most the last column.

| corner | arc | values | largest added (ps) | median (ps) | least (ps) | largest at | moved at 80 ps (ps) |
|---|---|---|---|---|---|---|---|
| SS | setup | 400 | 160.18 | 17.25 | 9.52 | `scan_en rise to clk` | +1.84 (`cell_back_tuser[5] rise to clk`) |
| SS | hold | 394 | 84.60 | 17.36 | 10.83 | `scan_en fall to ring_clk` | +1.84 (`cell_front_tdata[24] rise to clk`) |
| FF | setup | 400 | 91.18 | 10.82 | 6.79 | `scan_en fall to clk` | +1.45 (`cell_back_tdata[49] fall to clk`) |
| FF | hold | 394 | 49.79 | 10.95 | 7.15 | `scan_en fall to ring_clk` | +1.44 (`cell_back_tdata[46] fall to clk`) |

Sign-off's port driver gives transitions up to 43.8 ps at the data inputs (`cell_front_tlast`) and 211.4 ps at the clock pins (`ring_clk`) at SS, and 19.7 ps at the data inputs (`cell_back_tdata[55]`) and 93.7 ps at the clock pins (`ring_clk`) at FF.
