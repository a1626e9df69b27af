Runs
====

Each run that decided something has a record beside this file. Slack is the worst setup slack at SS with
5% OCV, the SRAM derate and the specification's uncertainty, on ideal clocks; TNS covers both clocks.
Hold, overflow and DRC wait for the clock tree and routing.

==========================  =============  =========  ========  =========  ===========  ========  =======  ========  ===  ===========
run                         stage reached  LIST_SIZE  cells     WNS clk    WNS cfg_clk  TNS       hold     overflow  DRC  utilization
==========================  =============  =========  ========  =========  ===========  ========  =======  ========  ===  ===========
2026-12-22-first-synthesis  synthesis      8          108,010   --         --           --        --       --        --   --
2026-12-22-first-synthesis  synthesis      6          89,984    --         --           --        --       --        --   --
2026-12-22-first-synthesis  synthesis      4          72,863    --         --           --        --       --        --   --
2026-12-22-floorplan-grid   power grid     empty      8 macros  --         --           --        --       --        --   26.5%
2026-12-22-first-placement  placement      4          57,741    -167.4 ps  +127.8 ps    -9.4 ns   not run  --        --   49.3%
2026-12-22-mapping-target   placement      4          57,336    -62.9 ps   +274.9 ps    -2.0 ns   not run  --        --   49%
2026-12-23-second-repair    placement      4          57,560    -103.7 ps  +274.9 ps    -7.0 ns   not run  --        --   49%
2026-12-23-second-repair    placement      4          57,576    -5.9 ps    +274.9 ps    -0.04 ns  not run  --        --   49.5%
==========================  =============  =========  ========  =========  ===========  ========  =======  ========  ===  ===========

The cell counts of the synthesis runs are per module before flattening, and the placement's
counts exclude taps and macros.
