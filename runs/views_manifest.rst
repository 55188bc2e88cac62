Hand-off views
==============

Written by ``flow/lib/views_manifest.py`` (``make views-manifest``) from make signoff SIGNOFF_RECORD=--record on 3a1d035 (the cc27c73 tile after its ECO's second round, the top after its ECO).
The views themselves are not committed.

=================================================  ===========  ================================================================
File                                               Bytes        SHA-256
=================================================  ===========  ================================================================
build/ring_stop/views/ring_stop.gds                50,768,746   ea168e1f4e43eee874d90167a19717abd6cdb0384fbd5047802d860bf2101cce
build/ring_stop/views/ring_stop.lef                181,209      432365f00af7a059baa4de2bed1a47907d3a63017002855294a5b7a6300d16b3
build/ring_stop/views/ring_stop.sdc                360,466      b0d6d5e145b041f08d05dba9b2677186f1f5327b6485aac18c8d3cca7a07405d
build/ring_stop/views/ring_stop.spef               59,299,594   f49b73addbfa5769c220732e26f06b1f860083ccc6bea1a4a552e1729385d90c
build/ring_stop/views/ring_stop.v                  5,436,493    26e45658abd458df80fe2d98c2436346e98b810bec50937bd9016c094b636953
build/ring_stop/views/ring_stop_fast.lib           922,356      383b450b866ffa5ffa1b8d9009e883adcd825f87e77787dd7b5bf14b713d1748
build/ring_stop/views/ring_stop_shift.sdc          361,870      0c3ce3a8411edebc947dae1d69afad3adc9899df5350c2fbaadb750d34b1bff1
build/ring_stop/views/ring_stop_shift_fast.lib     922,362      743827c8170350f38a886e430de0f9f94bbcff45e0a87754c3a4302c478726e0
build/ring_stop/views/ring_stop_shift_slow.lib     925,256      7a218a6996e643d3f629a906aa9b1f132712b9a9aa7e1e92e1bec7e525a2ca5e
build/ring_stop/views/ring_stop_shift_typical.lib  923,217      fceb55b26d5d3386c93b74c83f13292721c4ab4833d95fd5f77567984b1e618e
build/ring_stop/views/ring_stop_slow.lib           925,250      d0b70940c8260ceef89d6205f9290f7c33e859c6a1b7d02ea1f1d4ab440b8f66
build/ring_stop/views/ring_stop_typical.lib        923,211      516d00601fee323281d7e2d2c06fd013d27e6b5e30643b135be7e0292b8b9366
build/ring_top/views/ring_top.gds                  193,663,138  bcd4289af92f04888f633de4c0562fe3d390ff2df92d1e18f28376550a370178
build/ring_top/views/ring_top.lef                  756,370      1616de7df62738599908bfd632ca9af6ea1be2d5afb1f7e6174e2144823f5c1c
build/ring_top/views/ring_top.sdc                  1,701,471    62aca82d3b9c9e769fa7276dc67f85399cc1ec473455b1d19d1fad9ebc6e895f
build/ring_top/views/ring_top.spef                 70,135,561   329825f98035477771b4dea9bfd6f612feb43faea9146fb21e99868111b12cec
build/ring_top/views/ring_top.v                    3,772,433    ac32fef179b58ffff6ca8901bd45efa72d9ee361b7728bab8ed772a51534b190
build/ring_top/views/ring_top_fast.lib             3,683,766    864fb6f186b4c9501ef4e07ad2d9b5b0157be63750d8eab8915a62f6cd309777
build/ring_top/views/ring_top_shift.sdc            1,705,936    f45bad60abf0f0c68198cae5d11d57943b14ed0a22449e5977c1081a9bb27f15
build/ring_top/views/ring_top_shift_fast.lib       3,683,772    9f3ec697eb2b7e51c84daebbc12e87066e6f3f227f58fa87355890911a167f47
build/ring_top/views/ring_top_shift_slow.lib       3,692,941    79725aef4db0432210c0c6c80d761e42f1ddcdf79a21e4d30fb665fd7078b34b
build/ring_top/views/ring_top_shift_typical.lib    3,686,116    cb5b365591723f6d2a866ddccee86907e152e6bb43eff0cba6ccb4f604224920
build/ring_top/views/ring_top_slow.lib             3,692,935    d45158ca7a94eeef4364b34d10f82fb996fd28fa340d5b7f2433c6587615adf1
build/ring_top/views/ring_top_typical.lib          3,686,110    5b1eb81c427cab54419be1aebb1c18b32581b7177593b7afdd75c4dce5d4a2ed
=================================================  ===========  ================================================================
