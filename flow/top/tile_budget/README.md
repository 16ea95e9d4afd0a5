# Tile budget views

Generated files: the tile's Liberty views and clock figures at SS, FF and TT,
as `make tile-views` (flow/common/views.tcl, scripts/view_ports.tcl and
scripts/view_fold.py) wrote them on the tile that `make tile-final` built
from commit 00998c6, whose tile RTL and flow are those of 5317416. That
tile's `6_final.odb` has the SHA-1 0d0e6d3c112933cddee139e7108e23a93aae9653.
`make tile-budget` copies them beside the budget LEF for the top's flow.
When the tile's RTL, constraints or flow change, they are written again the
same way.
