Hand-off views
==============

Written by ``flow/lib/views_manifest.py`` (``make views-manifest``) from the views of the ECO'd r6 tile (make ring_stop-views NUM_CORES=8) and the r6b top (make ring_top-views TILE_VIEWS=final NUM_CORES=12), flow of commit 95010a8.
The views themselves are not committed.

===========================================  ===========  ================================================================
File                                         Bytes        SHA-256
===========================================  ===========  ================================================================
build/ring_stop/views/ring_stop.gds          51,072,086   38127c5dbda4fce70381053f52e64985f3178b02f5f1aee12f8c78460efb34ce
build/ring_stop/views/ring_stop.lef          179,896      4b331d07f225760bd7985d668ebb6f2009745e434afa087d834d4aa59ebce27d
build/ring_stop/views/ring_stop.sdc          485,064      ace75e1530d0b9320ecc8bbb5cf2ac825391a45841cdfc3549218e24d749fda6
build/ring_stop/views/ring_stop.spef         59,463,941   7a7fb452209591765e3ff5f51c40caf673341a78c1151793daacdf77f4d79404
build/ring_stop/views/ring_stop.v            5,273,669    d3999c53064ffa4b306b71d717ba75cdd926c581a4ee327b467d0ff1cb67d217
build/ring_stop/views/ring_stop_fast.lib     916,671      bdc989a33731e5fc99bcda60b12c03eb1262230d240052c8839e21dd18671d84
build/ring_stop/views/ring_stop_slow.lib     919,416      e6bd41923d5ffc1584b46465ba9053bc4f6c8d3bdf4a480f0dbb6e1624b435e0
build/ring_stop/views/ring_stop_typical.lib  917,322      b7ff0f509205743120e36435abdefcf486be73b1735657de6203af1848f391c1
build/ring_top/views/ring_top.gds            193,894,260  8702d56a1bf92c0727af29840fdb22ddbf777fdc91a8f3b08cdaa08fbe8cef0e
build/ring_top/views/ring_top.lef            756,370      1616de7df62738599908bfd632ca9af6ea1be2d5afb1f7e6174e2144823f5c1c
build/ring_top/views/ring_top.sdc            1,741,186    f6b21ebe24be439c133ca753c7a99b0c9993d31a2fdb226379030b308b042518
build/ring_top/views/ring_top.spef           71,009,098   c4dc77b2fd6bd10d510ea3c4e71cdf62b2dc165bf570657a4286170fc34afee0
build/ring_top/views/ring_top.v              3,723,861    7cb47dedb09396ace1fa7da483e4765f29c022012c1ea08f0bd550bed7ea8e0d
build/ring_top/views/ring_top_fast.lib       3,683,857    c1b84ca58bc7feeda44852a7f99cb06f8a7aeb382c5d095fb16c56a195a060fb
build/ring_top/views/ring_top_slow.lib       3,691,214    3fc7c14698d6e4e1f9e8fffa5eefaa84bf9133d72af10ae4a54e01bc3020b2a4
build/ring_top/views/ring_top_typical.lib    3,686,123    0837213bf25ffc133305574baba360301467370adbb52873c3998e69662a157c
===========================================  ===========  ================================================================
