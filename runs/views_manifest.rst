Hand-off views
==============

Written by ``flow/lib/views_manifest.py`` (``make views-manifest``) from the views of the make signoff run on b72eb01 (the dd8d2f2 tile, the top after its link-driver ECO).
The views themselves are not committed.

=================================================  ===========  ================================================================
File                                               Bytes        SHA-256
=================================================  ===========  ================================================================
build/ring_stop/views/ring_stop.gds                50,401,550   adc2794b0ad9334cbe35f0417babb8a26604ed281fde4e4e66ba718bb53d8daa
build/ring_stop/views/ring_stop.lef                179,896      4b331d07f225760bd7985d668ebb6f2009745e434afa087d834d4aa59ebce27d
build/ring_stop/views/ring_stop.sdc                420,532      eec56820362d92f557ddd0f2263bd7b270e5ac5641bbe41b31348de3fe3899ec
build/ring_stop/views/ring_stop.spef               58,895,567   78053e45cfb9588da47bbf257e7755a85ab708465b07fbb6e8311fdf08210af0
build/ring_stop/views/ring_stop.v                  5,258,022    5bda4eb64bf7b282292cf6a7da950b296b3e12dfdb4804c596ef11986b074684
build/ring_stop/views/ring_stop_fast.lib           916,487      e27484a953ad02c85f0778a58f4d3374ee653879e240c7dc60f21cee828b3531
build/ring_stop/views/ring_stop_shift.sdc          421,927      8edf7dd583af9bc96de1fdb60c1eb6efcb9ee0b74334f871c4daac1106181427
build/ring_stop/views/ring_stop_shift_fast.lib     916,493      0ac539290c16e28862ed2fe6b98e5678177ee488da7139e43c87a881dbe96c52
build/ring_stop/views/ring_stop_shift_slow.lib     919,382      25ae94008da8704bce0e35086aa8598e6fcda50d09932f9b12ae194dc14ec21b
build/ring_stop/views/ring_stop_shift_typical.lib  917,279      532e4bfd3ea641994d292b825d53a5db852b501f60a76c00d89e8a2cd8d62778
build/ring_stop/views/ring_stop_slow.lib           919,376      fa278deda7a6789ca5db581e1110e2419764242d99a68fb2dcbb4750267044c7
build/ring_stop/views/ring_stop_typical.lib        917,273      6d2cc9f3ede41932c2b74ea7cc5efca423f6fed09ff1ef7227c35c120190385c
build/ring_top/views/ring_top.gds                  193,790,046  f6f266c44e5ff8024dc360b5dafd5f32262747f469af798f761d68636e28f056
build/ring_top/views/ring_top.lef                  756,370      1616de7df62738599908bfd632ca9af6ea1be2d5afb1f7e6174e2144823f5c1c
build/ring_top/views/ring_top.sdc                  1,701,305    17d4a60d89694571eaf1187aa031c7b540ede830c35198bb9149572b86562ae8
build/ring_top/views/ring_top.spef                 71,504,244   ff60fda61f72ad8d2d1d8b7656742011b24fb54723e5170a35070db0049e3def
build/ring_top/views/ring_top.v                    3,750,082    1ad51a1a5cbe437a4a3f8e3d21e925ae89cbde55b19c2ed8c5fcaf514ba594ef
build/ring_top/views/ring_top_fast.lib             3,683,856    e9285f33b1fc2a76d98915626c3ee4defc4f72480e8374743c9f417a33a61839
build/ring_top/views/ring_top_shift.sdc            1,705,770    27fa0a71ac676df1bef6e711a56a9b4514135b4a9ba5ab7fba343678085250f7
build/ring_top/views/ring_top_shift_fast.lib       3,683,862    c7cc354fb6fb77db0b9eef381e7bca2df5b7a369205cecd86a4555d9c68a5082
build/ring_top/views/ring_top_shift_slow.lib       3,692,987    963ed6c0d8eadd37d37915cdc01a5bb735e7d012597ac34b28413714bbc7c778
build/ring_top/views/ring_top_shift_typical.lib    3,686,183    a00df2052dbf33b8e0e6c0f3ac785534a313288901bfe7fd34afc64c6fe0a03b
build/ring_top/views/ring_top_slow.lib             3,692,981    a358ff43b58cd324cc864ee319d1a7eb89b60403957153a6442faa316d361464
build/ring_top/views/ring_top_typical.lib          3,686,177    a45466b2b162fb5b1d8ff7f2a45fd6ee9c1aed1af778bb46fcba461392f57391
=================================================  ===========  ================================================================
