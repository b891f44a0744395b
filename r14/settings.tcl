# Blesbok-ITR release 1.4 settings

# Cells kept out of synthesis and the layout's repair
# Every drive class of the logic cells is allowed, the xp and x1p5 sizes included. What stays
# barred is barred by the design:
#   SDF*        the scan stage swaps each plain flop for its scan twin, so synthesis must give
#               plain flops
#   ICG*        each clock gate is instantiated in the RTL at its place in the clock plan, and an
#               inferred one would escape the regional latency plan
#   DFFHQx4*    has no scan twin
#   DFFLQ*      falling-edge flops, which the design never uses and the scan stage cannot swap
#   DFFASRHQN*  set-reset flops, which only the instantiated reset synchronizers use
#   DHL* DLL*   latches, which the design rules bar
set dont_use {SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}
