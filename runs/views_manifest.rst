Hand-off views
==============

Written by ``flow/lib/views_manifest.py`` (``make views-manifest``) from make ring_stop-views of 12762ba and make ring_top-views of fa9c881 (the top after its ECO).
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
build/ring_top/views/ring_top.gds            193,933,832  8e5b9f4a49858748584d6b03c9e35d5d120c49aaa7e12c3862cb136afd4629a8
build/ring_top/views/ring_top.lef            756,370      1616de7df62738599908bfd632ca9af6ea1be2d5afb1f7e6174e2144823f5c1c
build/ring_top/views/ring_top.sdc            1,973,064    2fc86b519d5e8ce59e1f29934400d4f2570fc9b71c1ec1312e4521cb37223399
build/ring_top/views/ring_top.spef           71,040,084   0a07f269b3107598ba3a22d39db0a3a4c2749a8d106cb572dec4e78f9b02c984
build/ring_top/views/ring_top.v              3,725,904    8cd4cc8e959c5c1cf4b92ea48a1defef88ee1de93666e92c12802549af24aa16
build/ring_top/views/ring_top_fast.lib       3,683,822    b63740d19aea7f91fdc286d031569e72271187009c9af3ffeb8d9fd711ec1dcb
build/ring_top/views/ring_top_slow.lib       3,691,049    b9721c2cc730fc1b29615da1aef25612254b4f372c09d7c94e1ffb04cd6343e1
build/ring_top/views/ring_top_typical.lib    3,686,091    b6026f358e7c3872583d287a29e86000fc7fe94be29164acfb2e6820a16d1626
===========================================  ===========  ================================================================
