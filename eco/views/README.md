Hand-off views of `isolation_unit`, written by `make derated-views` from the views in `build/eco/build/isolation_unit/views`
(finish key 8d1eb1b865d5) and from `build/eco/build/isolation_unit/6_final.odb`. Do not edit them, run `make derated-views` again.

The Liberty views are those of `make views` with the derates of the `func` constraints
added to every setup and hold arc, by the difference between the routed figures with and
without the derates (`flow/derate_views.tcl`, `flow/derate_liberty.py`). The clock-to-output
and clock tree arcs are unchanged. The abstract and the constraints files are copies.

Each addition is exact at the routed figure for no transition at the pins, as the model
is written. At a transition of 80 ps on every input and clock pin the additions move by
at most the last column.

| corner | arc | values | largest added (ps) | median (ps) | least (ps) | largest at | moved at 80 ps (ps) |
|---|---|---|---|---|---|---|---|
| SS | setup | 400 | 163.56 | 15.86 | 9.77 | `scan_en fall to clk` | +1.83 (`seed_data[28] rise to clk`) |
| SS | hold | 394 | 77.96 | 16.25 | 13.18 | `scan_en fall to ring_clk` | +1.83 (`scan_en rise to clk`) |
| FF | setup | 400 | 91.13 | 9.80 | 6.78 | `scan_en fall to clk` | +1.43 (`cell_back_tdata[12] fall to clk`) |
| FF | hold | 394 | 45.39 | 10.06 | 8.93 | `scan_en fall to ring_clk` | +1.42 (`cell_back_tdata[12] fall to clk`) |

Sign-off's port driver gives transitions up to 22.8 ps at the data inputs (`cell_front_tdata[62]`) and 195.7 ps at the clock pins (`ring_clk`) at SS, and 10.7 ps at the data inputs (`cell_front_tdata[62]`) and 86.3 ps at the clock pins (`ring_clk`) at FF.
