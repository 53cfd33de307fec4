Run r04: global and detailed routing
====================================

Run r04 continues r03 into ``make route``. Signals are routed on M2 to M7, and
M8 and M9 carry only the supply mesh.

Global routing ended with no overflow on any layer
(``logs/5_route.log``)::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              283153        148534           52.46%             0 /  0 /  0
    M3              458266        168957           36.87%             0 /  0 /  0
    M4              384775        124140           32.26%             0 /  0 /  0
    M5              439623         39347            8.95%             0 /  0 /  0
    M6              311652         54378           17.45%             0 /  0 /  0
    M7              337721           616            0.18%             0 /  0 /  0
    Total          2215190        535972           24.20%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 393834 um

Repair on the global routes found no setup violation and 124 hold endpoints,
which took 116 hold buffers. Timing then, with global-route parasitics
(``reports/5_1_global_route_timing.txt``): setup slack +16.1 ps at SS in the
``clk`` group, hold +14.4 ps at FF. The flow starts detailed routing only from
such a state.

Detailed routing on 8 threads found 15,180 violations after its first pass
(25 minutes), mostly end-of-line keep-out and spacing on M2 and M3, then 3,140
after the second (36 minutes) and 2,384 after the third (25 minutes). The
classes that stay are shape rules on the two layers of the SRAM pins and the
straps above them::

    Viol/Layer          M1     M2     M3     V3     M4     V4     M5     V5     M6
    Metal Spacing        2     24    183      0    111      0     20      0      2
    Rect Only            0    186    121      0    576      0    255      0      0
    eolKeepOut           0    382     33      0     35      0      0      0      0

The run was stopped before it had finished, so no
routed database, GDS, parasitics or whole ``signoff`` run exists yet from this
run. The slow fall of the rectangle-only markers on M4 and M5 is the first
thing to locate in the next run, from the router's marker report, before it is
repeated: the SRAM pins sit on M4 at 0.144 um pitch along each macro's inner
edge, facing the 15 um channels.
