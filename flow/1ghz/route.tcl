# Routing of the 1 GHz grade: the release's stage (flow/route.tcl) with a resistance-aware global router.
#
# On the grade's clock-tree database the global router's layer assignment put the register file's select and
# crossbar nets on M2 and M3 (56 and 39 ohm/um in the fitted RC), where a 40 um run to 40 to 60 loads took up
# to 185 ps of wire delay that the placement estimate read as 28 ps: setup read -225.6 ps and -55.2 ns TNS
# before repair. With -resistance_aware, which weighs wire resistance in the layer assignment, the same
# database read -42.0 ps and -2.26 ns, with no overflow (runs/2026-12-25-1ghz-closure.rst).

# Each call sets the router's mode from its own flags, so the incremental calls take the flag too.
rename global_route released_global_route
proc global_route {args} {
  return [released_global_route -resistance_aware {*}$args]
}
source flow/route.tcl
