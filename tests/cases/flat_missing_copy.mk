# expect: FAIL flat slow func: no instance u_stop8 in ring_top
# The last copy's SPEF is read under a path that names no instance.
FLAT_TILES := u_stop0 u_stop1 u_stop2 u_stop3 u_stop4 u_stop5 u_stop6 u_stop8
