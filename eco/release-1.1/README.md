# Release 1.1 tile views

Generated files, not edited: the tile's abstract and timing views as
`make tile-views` of release 1.1 (commit 1f05c22) writes them into
build/tile/abstract, copied from that build. Their digests equal those of
release 1.1's hand-off views (runs/views-list-1.1.txt).

make signoff builds release 1.1's top layout on these copies, so that it
can start beside the tile's layout instead of after it. The same run
writes the views again from the rebuilt tile, and the tile's ECO sign-off
compares the two ([[rebuilt]] in signoff/lku_tile_eco.toml).

| File | SHA-256 |
|---|---|
| lku_tile.lef | 8f5d8328aa52b36948f6cb70b7368e812e600220389b277ecba1c41d72a72fd8 |
| lku_tile_ff.lib | 619246cbded127e4b4dbe26466006ea97416be42c757001794fdae3c16e357da |
| lku_tile_ff_clock.txt | 7b55784fd6dea03ed2df3ce6da811269870a7d1d4ee69cdba1242f3862140c93 |
| lku_tile_ss.lib | a34e81084aa11c564f6f79c0a010a9d05c5ec39a6630f907a30dc3bbb10c4ca7 |
| lku_tile_ss_clock.txt | 18a45f804e3ca4d8f7f6c263be7e8baebfa8eb19b5d486b27b1a4a47091c9eb5 |
| lku_tile_tt.lib | 67fba28317c56b494f39ba3d14c9e2b487723f80ccd46023e34809c176757cca |
| lku_tile_tt_clock.txt | 0a7b7981756ea35876131c28b37cd9df355ccf76f8343fddc1a7d20f7187990b |
