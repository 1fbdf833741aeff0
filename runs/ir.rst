Static IR drop
==============

The block is fed from a 50 um bump array, with VDD_VEC over every vector
tile column. The drop limit is 3% at 1.25 times the power of the full-issue
workload. Static drop is linear in the current, because the grid is a
resistive network fed at fixed voltages and the cells draw a fixed current
at a given power, so the drop at 1.25 times the power is 1.25 times the drop
at the workload's own power, and the limit there is 2.4%. It is shared 1.9%
to the top, from bump to tile pin, and 0.5% to the tile, from tile pin to
cell. The top's VDD_VEC drop must keep 15% of its share in hand, so at most
1.6%.

Both levels were analysed by the sign-off command with the power of the
``workload`` run (one op to every bank in every cycle) at the slow corner
(SS, 0.63 V), in the release runs ``build/signoff_tile`` and
``build/signoff_top`` of commit ``4dd1439``, and again at the typical
corner (TT, 0.70 V) in ``build/signoff_tile_tt`` and ``build/signoff_top_tt``
of the same ``make release``. At the top, each tile draws the power of the
tile's own run at the same corner, and the bumps are the feed points. ``make
drop`` (``scripts/metrics/ir_tiles.py``) adds the levels.

Worst points
------------

=========== ============================= ========= ========= ========
Net         Where                         SS (%)    TT (%)    Limit (%)
=========== ============================= ========= ========= ========
VDD         top, south band at the die    1.605     1.503     1.9
            edge (x = 283 um)
VDD_VEC     top, pin of ``u_tile7``       1.079     1.022     1.6
VSS         top, south band at the die    1.699     1.526     1.9
            edge (x = 40 um)
VDD, tile   tile, pin to cell             0.366     0.368     0.5
VSS, tile   tile, pin to cell             0.357     0.367     0.5
=========== ============================= ========= ========= ========

The workload's power is 67.8 mW at SS and 78.8 mW at TT, with 7.40 mW and
8.65 mW a tile. The slow corner gives the larger share at the top, since
its supply is 0.63 V, and the typical corner at the tile, by 0.002 points,
since the tile draws more power there. Both corners' runs pass.

Drop at each tile
-----------------

The top's drop at each tile's supply pin, plus the tile's own worst drop,
at SS. Tiles 4 to 7 are the vector row on VDD_VEC.

======== ======== ========= ========== ======== ==============
Tile     Net      Top (%)   Tile (%)   Sum (%)  x 1.25 (%)
======== ======== ========= ========== ======== ==============
u_tile0  VDD      0.499     0.366      0.864    1.080
u_tile1  VDD      0.709     0.366      1.075    1.343
u_tile2  VDD      0.451     0.366      0.817    1.021
u_tile3  VDD      0.805     0.366      1.170    1.463
u_tile4  VDD_VEC  0.743     0.366      1.109    1.386
u_tile5  VDD_VEC  0.959     0.366      1.325    1.656
u_tile6  VDD_VEC  0.750     0.366      1.116    1.395
u_tile7  VDD_VEC  1.079     0.366      1.445    1.806
u_tile0  VSS      0.814     0.357      1.171    1.464
u_tile1  VSS      0.599     0.357      0.956    1.195
u_tile2  VSS      0.813     0.357      1.170    1.462
u_tile3  VSS      0.502     0.357      0.859    1.074
u_tile4  VSS      0.957     0.357      1.314    1.642
u_tile5  VSS      0.711     0.357      1.068    1.335
u_tile6  VSS      0.987     0.357      1.344    1.680
u_tile7  VSS      0.822     0.357      1.179    1.473
======== ======== ========= ========== ======== ==============

Tile 7 is the worst vector tile on VDD_VEC and tile 6 on VSS. Tile 4 reads
0.743% on VDD_VEC and 0.957% on VSS. The worst sum at a tile is 1.445%,
or 1.806% at 1.25 times the power, against 3%. Adding the top's worst point
anywhere (VSS, 1.699%) to the tile's worst (0.366%) gives 2.065%, or 2.58%
at 1.25 times the power, which bounds every cell of the block.

At TT the same sums are at most 1.390% at a tile (``u_tile7``, VDD_VEC) and
1.894% from the worst points, or 1.74% and 2.37% at 1.25 times the power.

Before the bump change (first sign-off, TT only), the top's VDD_VEC drop
was 1.80%. Static drop only: dynamic drop, current density and the
package are not analysed here.
