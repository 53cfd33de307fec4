Hand-off views of `isolation_unit`, written by `make views` from the views in `build/isolation_unit/raw_views`
(finish key ef06ed515397) and from `build/isolation_unit/6_final.odb`. Do not edit them, run `make views` again.

The Liberty views are those of `flow/views.tcl` with the derates of the `func` constraints
added to every setup and hold arc, by the difference between the routed figures with and
without the derates (`flow/derate_views.tcl`, `flow/derate_liberty.py`). The clock-to-output
and clock tree arcs are unchanged. The other files are copies.

Each addition is exact at the routed figure for no transition at the pins, as the model
is written. At a transition of 80 ps on every input and clock pin the additions move by
at most the last column.

| corner | arc | values | largest added (ps) | median (ps) | least (ps) | largest at | moved at 80 ps (ps) |
|---|---|---|---|---|---|---|---|
| SS | setup | 400 | 147.60 | 20.71 | 11.29 | `scan_en rise to clk` | +1.84 (`seed_data[18] rise to clk`) |
| SS | hold | 394 | 72.88 | 21.13 | 12.44 | `scan_en fall to ring_clk` | +1.84 (`cell_front_tdata[1] rise to clk`) |
| FF | setup | 400 | 86.04 | 13.10 | 7.92 | `scan_en fall to clk` | +1.44 (`cell_front_tdata[55] fall to clk`) |
| FF | hold | 394 | 42.82 | 13.46 | 8.20 | `scan_en fall to ring_clk` | +1.44 (`cell_front_tdata[50] fall to clk`) |

Sign-off's port driver gives transitions up to 49.7 ps at the data inputs (`cell_front_tdata[62]`) and 216.7 ps at the clock pins (`ring_clk`) at SS, and 22.4 ps at the data inputs (`cell_front_tdata[62]`) and 95.7 ps at the clock pins (`ring_clk`) at FF.
