Runs
====

Layout runs, oldest first. Setup is at the slow corner and hold at the fast corner, in ps, with ideal
clocks until a tree exists. Overflow is from a global route. Area is the standard cells' (taps included),
without the 3,464 um2 of SRAM. A dash means the figure was not taken or does not exist at that stage. For a
top-level trial (stage top), DRC counts the router's markers; OpenROAD's are in the run record Top-level
routing trials, and the mirrored column did not route (no access to 294 pins). For a metal-only ECO (stage eco),
DRC counts the router's markers after the ECO route, and the two revision 1 attempts differ only in how much of
the reconnected nets' wiring they kept (run record Release 1.7). The 128-record derivative's area counts its own
cells over 3,652 um2 of SRAM.

=======================================  =====  =====  =====  ========  ========  ===  ========
Run                                      Stage  WNS    TNS    Hold WNS  Overflow  DRC  Area um2
=======================================  =====  =====  =====  ========  ========  ===  ========
``layout_grid_stack`` (placeholder)      grid   --     --     --        --        --   --
``layout_floorplan_vt`` (placeholder)    place  --     --     --        --        --   --
``layout_region_buffers`` (placeholder)  place  0      0      -13.9     --        --   8,556
``layout_ir_estimate``, two VDD bumps    place  0      0      -15.9     --        --   9,293
``layout_first_placement``, SI on D      place  -0.4   -0.4   -15.6     0         --   9,284
``layout_scan_inputs``, SI tied          place  -29.4  -49.2  -15.6     --        --   --
``layout_scan_inputs``, SI on QN         place  -0.9   -0.9   -12.1     0         --   9,283
``layout_cts_trial``, hold margin 20 ps  cts    0      0      --        --        --   10,505
``layout_cts_trial``, hold margin 5 ps   cts    0      0      0         --        --   10,398
``layout_second_netlist``                place  0      0      -12.2     0         --   8,938
``layout_clock_tree``, SRAM on leaves    cts    +19.1  0      +5.2      --        --   --
``layout_clock_tree``, SRAM 2 levels up  cts    +18.4  0      +5.2      --        --   --
``layout_route_pins``, pairs on sites    route  +30.3  0      +7.0      0         905  9,763
``layout_route_pins``, no M5 over pins   route  --     --     --        0         14   --
``layout_route_pins``, pairs 24 nm       final  +42.8  0      +0.1      0         0    9,763
``layout_clock_tree``, sign-off timing   sign   +55.0  0      +0.5      --        --   --
``layout_route_pins``, SRAM buffers      route  --     --     --        0         7    --
``layout_route_pins``, 8 nm, from M2     final  +17.7  0      +5.1      0         0    9,661
``layout_signoff``, first full run       sign   +28.0  0      +5.1      --        0    9,661
``layout_signoff``, final netlist        final  +14.8  0      +3.6      0         0    9,502
``layout_signoff``, final run            sign   +20.9  0      +4.6      --        0    9,502
``layout_closure``, first closing run    sign   +57.7  0      +5.2      --        0    9,396
``layout_closure``, trees balanced       sign   +57.7  0      +5.2      --        0    9,395
``release_1_1``, spares, hold margin     sign   +73.5  0      +12.2     --        0    10,008
``eco_rc_rows``, release 1.2 ECO         sign   +73.5  0      +12.2     --        0    10,008
``layout_scan_reorder``, placed order    cts    +65.4  0      +15.0     --        --   --
``layout_scan_reorder``, reordered       cts    +69.6  0      +15.0     --        --   --
``release_1_3``, first layout            final  +83.8  0      +11.4     --        0    10,131
``release_1_3``, input isolation         final  +75.5  0      +12.5     --        0    10,180
``release_1_3``, ICGx5 gates             final  +77.4  0      +11.1     --        0    10,116
``release_1_3``, delay cells             final  +84.4  0      +10.8     --        0    9,734
``release_1_3``, setup margin 30         final  +64.5  0      +12.1     --        0    9,688
``release_1_3``, scan reorder            final  +66.2  0      +10.9     --        0    9,389
``release_1_3``, request gate            final  +56.6  0      +10.7     --        0    9,378
``release_1_3``, routed hold repair      final  +56.6  0      +11.9     --        0    9,378
``release_1_3``, skew reserve            final  +79.5  0      +12.1     --        0    9,391
``release_1_3``, frozen pins, release    sign   +54.8  0      +12.1     --        0    9,343
``paths_1ghz``, 1.3's flow at 1,000 ps   final  -26.7  -344   +12.5     --        0    9,769
``paths_1ghz``, ``scan_en`` out of view  final  +45.5  0      +11.8     --        0    9,519
``paths_1ghz``, gates of 24, 55 ps aim   final  +54.8  0      +11.7     --        0    9,392
``paths_1ghz``, SRAM clocks 3 levels up  final  +49.3  0      +11.4     --        0    9,347
``paths_1ghz``, skew aim 30 ps           final  +38.9  0      +12.4     --        0    9,463
``release_1_4``, 850 MHz grade           sign   +54.8  0      +12.1     --        0    9,343
``release_1_4``, 1.0 GHz grade           sign   +54.7  0      +11.7     --        0    9,287
``compact_measure``, first layout        final  +76.0  0      +11.7     0         --   9,258
``compact_measure``, three bump rows     final  --     --     --        0         --   --
``compact_measure``, spare pitch 20 um   sign   +70.4  0      +9.9      0         0    9,271
``compact_measure``, routed hold 15 ps   final  +70.4  0      +13.5     0         --   9,282
``release_1_5``, 850 MHz grade           sign   +54.8  0      +12.1     --        0    9,343
``release_1_5``, 1.0 GHz grade           sign   +54.7  0      +11.7     --        0    9,287
``release_1_5``, compact derivative      sign   +70.4  0      +13.5     0         0    9,282
``top_trial``, compact, mirrored column  top    --     --     --        --        --   --
``top_trial``, compact in slots          top    --     --     --        0         0    --
``top_trial``, M4 to M7 only             top    --     --     --        0         0    --
``top_trial``, M3 tracks on M5's         top    --     --     --        0         0    --
``top_trial``, OpenROAD's router         top    --     --     --        0         8    --
``release_1_6``, 850 MHz grade           sign   +54.8  0      +12.1     --        0    9,343
``release_1_6``, 1.0 GHz grade           sign   +54.7  0      +11.7     --        0    9,287
``release_1_6``, compact derivative      sign   +70.4  0      +13.5     0         0    9,282
``release_1_7``, rev. 1, cut wiring      eco    --     --     --        --        0    9,343
``release_1_7``, rev. 1, kept after GRT  eco    --     --     --        --        0    9,343
``release_1_7``, 850 MHz grade           sign   +54.8  0      +12.1     --        0    9,343
``release_1_7``, 1.0 GHz grade           sign   +54.7  0      +11.7     --        0    9,287
``release_1_7``, compact derivative      sign   +70.4  0      +13.5     0         0    9,282
``release_1_7``, revision 1              sign   +54.8  0      +12.1     --        0    9,343
``se128_measure``, first layout          sign   +64.1  0      +12.4     0         0    9,263
``se128_measure``, port buffers 40 um    sign   +57.2  0      +10.9     0         --   --
``se128_measure``, routed hold 15 ps     final  +57.2  0      +13.3     0         --   --
``release_1_8``, 850 MHz grade           sign   +54.8  0      +12.1     --        0    9,343
``release_1_8``, 1.0 GHz grade           sign   +54.7  0      +11.7     --        0    9,287
``release_1_8``, compact derivative      sign   +70.4  0      +13.5     0         0    9,282
``release_1_8``, 128-record derivative   sign   +57.2  0      +13.3     0         0    9,317
``release_1_8``, revision 1              sign   +54.8  0      +12.1     --        0    9,343
``release_1_9``, second run, 850 MHz     sign   +65.4  0      +12.0     --        0    9,423
``release_1_9``, 850 MHz grade           sign   +64.8  0      +11.8     --        0    9,437
``release_1_9``, 1.0 GHz grade           sign   +48.8  0      +12.3     --        0    9,514
``release_1_9``, compact derivative      sign   +64.4  0      +13.9     --        0    9,471
``release_1_9``, 128-record derivative   sign   +74.7  0      +13.6     --        0    9,412
=======================================  =====  =====  =====  ========  ========  ===  ========
