Hand-off views
==============

Written by ``flow/lib/views_manifest.py`` (``make views-manifest``) from the first release run, make signoff resumed on 7a3fd1b on 25 December 2026, with both levels' views written again by make ring_stop-views and make ring_top-views on f13e102 on 26 December 2026 to add mode shift (the func views and the other files are byte for byte those of the release run).
The views themselves are not committed.

=================================================  ===========  ================================================================
File                                               Bytes        SHA-256
=================================================  ===========  ================================================================
build/ring_stop/views/ring_stop.gds                51,369,992   da049056965e5249c28d31cd5e039666ad53481159ceb1e2a38854d6600d8ab4
build/ring_stop/views/ring_stop.lef                179,896      4b331d07f225760bd7985d668ebb6f2009745e434afa087d834d4aa59ebce27d
build/ring_stop/views/ring_stop.sdc                422,776      719e82b47e943cc509ac9bdbdb017d21dd5d93ddf584d98a431e53ab2e0f1e40
build/ring_stop/views/ring_stop.spef               60,074,308   3e0d99fda1cdd07f79d6df1ad220460ce35e9d873946af37df18666d9afaafcf
build/ring_stop/views/ring_stop.v                  5,277,433    dd6cca084224f838a725a6a02de70b661bdcad1cdf27ffbb0e917082f180a6ac
build/ring_stop/views/ring_stop_fast.lib           916,622      8ca6a210b8de2b40484529b340b0490c47e0ce13627f4286922611bf3295b7c1
build/ring_stop/views/ring_stop_shift.sdc          424,171      e9d5186bcbb04b7bc72351dd9a7cf7a43349f87578743d6936c200b4ba8114b9
build/ring_stop/views/ring_stop_shift_fast.lib     916,628      96b56476d0eaf5084c649c0712061e5aa3560c4383a12eecb383d5304b91b2cb
build/ring_stop/views/ring_stop_shift_slow.lib     919,413      6067b39bacb35768d5a4051a88856fc165b42767b5ef84dd2eded6847e2fde4c
build/ring_stop/views/ring_stop_shift_typical.lib  917,355      4ee688fd89de0e3b7a4b04645f875b11bec863bff4350c4351a1c66b0fb69fe8
build/ring_stop/views/ring_stop_slow.lib           919,407      a4efb6d7d337eb2b6dcaefdf901e15ee06ebb23ce1528067255e9104676dadc5
build/ring_stop/views/ring_stop_typical.lib        917,349      91bfcdf6f6314835d032588f4f8eb2a8d72aacbc790d1ce136a6c0a697ff2092
build/ring_top/views/ring_top.gds                  194,660,304  349361828467eaaa8fc72992ffbbd9a0a4697b4513cdd32b3a315a5d9302d79b
build/ring_top/views/ring_top.lef                  756,370      1616de7df62738599908bfd632ca9af6ea1be2d5afb1f7e6174e2144823f5c1c
build/ring_top/views/ring_top.sdc                  1,460,681    1c68d262276bdb956239acebeefeacb32ab49bc1e78d7e555176b08a2c082e10
build/ring_top/views/ring_top.spef                 71,509,665   95803681b92bde4eccb6c98979a6b7c98e382087f26e0451d87d4fd1987e49a5
build/ring_top/views/ring_top.v                    3,751,558    2b9f91154d17e99891be1d4d1ec5a2f9e77b4f2de2431047e329350c25e43fdf
build/ring_top/views/ring_top_fast.lib             3,683,833    2537574754cb237835ab54bb234ef635f8c4a73f310ec52252952e94ef761f29
build/ring_top/views/ring_top_shift.sdc            1,465,146    8a0f0c1684b810eebdc494f434b5b70fba8cf52af7275f702e131f4add117c64
build/ring_top/views/ring_top_shift_fast.lib       3,683,839    a0a85374a43679059e9ff47f281f871518ab3cc3d47dd1445a6d62ed6aec5b18
build/ring_top/views/ring_top_shift_slow.lib       3,692,938    8115ef864800b104aa4cb9e3cc10e9211ad707246f320a9e95ab6fba327a1a98
build/ring_top/views/ring_top_shift_typical.lib    3,686,135    c3c0edfa0e3f4adf8a5c8c5a74ceb6a82b78650e92ff116573659fa80cc0f644
build/ring_top/views/ring_top_slow.lib             3,692,932    33bee92986717d64e2b6458991cd5eb5388b1e22c4cd0d5277e3fb83d47f8451
build/ring_top/views/ring_top_typical.lib          3,686,129    1af9f010a953305bc0c0eae3a3a8cfb86918323778ca418fadc930360c37a562
=================================================  ===========  ================================================================
