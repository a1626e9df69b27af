Runs
====

Each run that decided something has a record beside this file. Slack is the worst setup slack at SS with
5% OCV, the SRAM derate and the specification's uncertainty; TNS covers both clocks, and hold is the worst hold
slack of SS and FF. Up to placement the clocks are ideal. From the clock tree on they are propagated, with
placement parasitics after the tree, global-route parasitics after global routing, and extracted parasitics
in the sign-off run. The SRAMs have typical views only, so every slack is an estimate.

==============================  ==============  =========  ========  =========  ===========  ========  ========  ========  ======  ===========
run                             stage reached   LIST_SIZE  cells     WNS clk    WNS cfg_clk  TNS       hold      overflow  DRC     utilization
==============================  ==============  =========  ========  =========  ===========  ========  ========  ========  ======  ===========
2026-12-22-first-synthesis      synthesis       8          108,010   --         --           --        --        --        --      --
2026-12-22-first-synthesis      synthesis       6          89,984    --         --           --        --        --        --      --
2026-12-22-first-synthesis      synthesis       4          72,863    --         --           --        --        --        --      --
2026-12-22-floorplan-grid       power grid      empty      8 macros  --         --           --        --        --        --      26.5%
2026-12-22-first-placement      placement       4          57,741    -167.4 ps  +127.8 ps    -9.4 ns   not run   --        --      49.3%
2026-12-22-mapping-target       placement       4          57,336    -62.9 ps   +274.9 ps    -2.0 ns   not run   --        --      49%
2026-12-23-second-repair        placement       4          57,560    -103.7 ps  +274.9 ps    -7.0 ns   not run   --        --      49%
2026-12-23-second-repair        placement       4          57,576    -5.9 ps    +274.9 ps    -0.04 ns  not run   --        --      49.5%
2026-12-23-clock-tree           clock tree      4          --        -326.5 ps  +76.1 ps     -25.6 ns  +2.1 ps   --        --      --
2026-12-23-clock-tree           clock tree      4          --        -4.5 ps    +111.4 ps    -0.01 ns  +4.2 ps   --        --      --
2026-12-23-congestion           global route    4          --        --         --           --        --        7,678     --      --
2026-12-23-congestion           placement       4          57,448    -2.8 ps    +504.7 ps    -0.01 ns  not run   1,633     --      49.1%
2026-12-23-congestion           placement       4          57,281    -14.9 ps   +388.5 ps    -0.14 ns  not run   --        --      49.1%
2026-12-23-clock-tree           clock tree      4          --        -5.2 ps    +183.8 ps    -0.05 ns  +4.3 ps   --        --      --
2026-12-23-congestion           global route    4          61,399    -224.7 ps  +125.6 ps    -5.05 ns  -4.5 ps   0         --      --
2026-12-23-detailed-route       detailed route  4          61,399    --         --           --        --        0         47,258  --
2026-12-23-congestion           global route    4          --        -70.6 ps   --           -0.47 ns  -7.0 ps   0         --      --
2026-12-23-signoff-run          detailed route  4          61,449    -138.8 ps  +148.5 ps    -9.72 ns  -19.7 ps  0         24,335  51.0%
2026-12-23-placement-density    placement       4          57,065    +0.6 ps    +452.1 ps    0 ns      not run   --        --      49%
2026-12-23-placement-density    clock tree      4          --        -1.5 ps    +210.8 ps    -0.00 ns  +4.2 ps   --        --      --
2026-12-23-placement-density    global route    4          --        +0.4 ps    +218.5 ps    0 ns      +5.0 ps   0         --      --
2026-12-23-second-route         detailed route  4          --        -110.3 ps  +256.6 ps    -5.32 ns  -10.2 ps  0         3,984   --
2026-12-24-swap-eco             placement       4          57,190    +0.2 ps    +453.7 ps    0 ns      not run   --        --      49%
2026-12-24-swap-eco             clock tree      4          --        -1.4 ps    +180.0 ps    -0.00 ns  +4.6 ps   --        --      --
2026-12-24-swap-eco             global route    4          63,968    +25.4 ps   +190.6 ps    0 ns      +14.9 ps  0         --      --
2026-12-24-swap-eco             detailed route  4          63,968    -87.8 ps   +238.9 ps    -4.02 ns  -7.2 ps   0         587     --
2026-12-24-swap-eco             ECO             4          63,968    +2.6 ps    +238.9 ps    0 ns      +2.1 ps   0         587     --
2026-12-24-swap-eco             sign-off run    4          63,968    +2.6 ps    --           0 ns      +2.5 ps   0         22,722  51.7%
2026-12-24-closure              placement       4          --        +0.3 ps    +449.2 ps    0 ns      not run   --        --      --
2026-12-24-closure              clock tree      4          --        -3.2 ps    +260.7 ps    -0.03 ns  +2.3 ps   --        --      --
2026-12-24-closure              global route    4          --        +17.4 ps   +262.3 ps    0 ns      +15.0 ps  0         --      --
2026-12-24-closure              detailed route  4          --        --         --           --        --        0         13      --
2026-12-24-closure              ECO             4          64,585    +3.3 ps    +304.1 ps    0 ns      -1.2 ps   0         13      --
2026-12-24-closure              sign-off run    4          64,585    +3.3 ps    --           0 ns      +2.3 ps   0         0       51.8%
2026-12-25-routing-eco          detailed route  4          --        --         --           --        --        0         13      --
2026-12-25-routing-eco          routing ECO     4          --        --         --           --        --        0         0       --
2026-12-25-routing-eco          ECO             4          --        +4.3 ps    +306.6 ps    0 ns      -1.1 ps   0         0       --
2026-12-25-routing-eco          sign-off run    4          64,592    +4.3 ps    --           0 ns      +2.6 ps   0         0       51.5%
2026-12-25-decode-fail-eco      ECO apply       4          --        --         --           --        --        n/m       --      --
2026-12-25-decode-fail-eco      detailed route  4          --        --         --           --        --        0         0       --
2026-12-25-decode-fail-eco      ECO             4          --        +3.3 ps    +305.5 ps    0 ns      +2.2 ps   0         0       --
2026-12-25-decode-fail-eco      sign-off run    4          64,620    +3.3 ps    --           0 ns      +2.5 ps   0         0       51.5%
2026-12-25-1ghz-gap             1 GHz timing    4          64,620    -107.7 ps  +243.3 ps    -58.3 ns  +2.5 ps   --        --      51.5%
2026-12-25-1ghz-closure         placement       4          59,131    -56.2 ps   +344.7 ps    -0.62 ns  not run   --        --      49.5%
2026-12-25-1ghz-closure         clock tree      4          63,462    -8.3 ps    +62.8 ps     -0.04 ns  +4.7 ps   --        --      51.1%
2026-12-25-1ghz-closure         global route    4          66,764    -81.9 ps   +38.5 ps     -5.41 ns  +14.6 ps  0         --      52.1%
2026-12-25-1ghz-closure         placement       4          59,956    +4.6 ps    +284.6 ps    0 ns      not run   --        --      50%
2026-12-25-1ghz-closure         clock tree      4          --        -6.5 ps    +79.3 ps     -0.03 ns  --        --        --      --
2026-12-25-1ghz-closure         placement       4          59,674    -41.6 ps   +284.6 ps    -0.96 ns  not run   --        --      49.6%
2026-12-25-1ghz-closure         clock tree      4          63,240    -19.0 ps   +64.3 ps     -0.07 ns  +4.5 ps   --        --      51.0%
2026-12-25-1ghz-closure         global route    4          66,326    -156.3 ps  +88.6 ps     -15.7 ns  +9.6 ps   0         --      52.0%
2026-12-25-1ghz-closure         placement       4          59,867    +1.1 ps    +244.4 ps    0 ns      not run   --        --      49.7%
2026-12-25-1ghz-closure         clock tree      4          63,576    -0.7 ps    +44.1 ps     -0.00 ns  +4.8 ps   --        --      51.1%
2026-12-25-1ghz-closure         global route    4          --        -83.3 ps   --           -4.71 ns  +12.5 ps  0         --      --
2026-12-25-1ghz-closure         global route    4          63,745    -4.7 ps    +38.5 ps     -0.01 ns  +2.0 ps   0         --      51.2%
2026-12-25-1ghz-closure         detailed route  4          --        -34.0 ps   +92.7 ps     -1.84 ns  -4.0 ps   0         5,561   --
2026-12-25-1ghz-closure         ECO             4          63,745    +3.1 ps    +92.7 ps     0 ns      -2.9 ps   0         5,561   --
2026-12-25-1ghz-closure         sign-off run    4          63,745    +3.1 ps    --           0 ns      -3.1 ps   0         5,552   51.4%
2026-12-25-1ghz-closure         sign-off run    4          63,745    +3.1 ps    --           0 ns      -3.1 ps   0         5,552   51.4%
2026-12-25-1ghz-closure         sign-off run    4          63,745    +3.1 ps    --           0 ns      -3.1 ps   0         5,552   51.4%
2026-12-26-release-rebuild      detailed route  4          --        --         --           --        --        --        13      --
==============================  ==============  =========  ========  =========  ===========  ========  ========  ========  ======  ===========

The grade's second sign-off run row is its rebuild of 2026-12-26 on the tree of 6ae6a3d, every check but frozen,
and the third the whole run of 2026-12-27 on the same database, with release 1.1's final database rebuilt on the
tree of f62eca1 and the run on that of d485e3e (2026-12-25-1ghz-closure); both read the first's figures.

The sign-off runs' DRC figures count the deck's markers beyond a stock block's; the router left 24,684 in the
first, 587 in the second, 13 in the release 1.0 run (2026-12-24-closure) and 0 after the routing ECO of the release
1.1 run (2026-12-25-routing-eco), and 0 after the ECO route of release 1.2 (2026-12-25-decode-fail-eco). The ECO
rows' hold is the ECO session's own reading; the sign-off runs read +2.3 ps (release 1.0), +2.6 ps (release 1.1)
and +2.5 ps (release 1.2, the run of 54e94dc; the ECO rows are that run's stages). The ECO apply stage's overflow
was not measured (n/m): its incremental global route wrote no congestion report and printed no overflow figure. The
cell counts of the synthesis runs are per module before flattening, and the placement's counts exclude taps and
macros. The release rebuild row is release 1.1's detailed route rebuilt from an empty build folder, byte for byte
the release run's. The 1 GHz timing row is release 1.2's final database timed with the 1 GHz grade's constraints
(``clk`` 1.000 ns, ``cfg_clk`` 2.000 ns), with nothing built. The 1 GHz closure rows are the grade's attempts in
order, at 1.000 ns: the release's stages, then the fitted wire RC with repair buffers joined to the decoder regions
(stopped in global routing), then the grade's placement and clock-tree stages, then larger decoder regions with
setup repair's buffers joined, the lower read selects' early clock tap and a resistance-aware global route. From
the second attempt on, the estimates use the fitted wire RC. The fourth attempt's first global-route row is the
release's repair rounds on its route, the second the grade's own; its sign-off row is the run of bda31d9 on a route
that the router left with markers (its DRC column counts router markers; the deck found 390 beyond a stock
block's).
