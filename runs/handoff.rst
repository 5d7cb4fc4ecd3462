Hand-off views of layout R
==========================

``make -j2 handoff-update`` built the hand-off views of both levels from the
final layouts of commit 9532a5c (layout R of run record *Top closure*) in
71 s of wall time, three threads a session, and copied the small views into
``handoff/``. Each Liberty view was written in a session of its own corner.
A second clean run of the same scripts on layout J gave byte-identical
views, and both sign-off configurations now hold the committed views equal to
the rebuilt ones (``rebuilt``: 10 of 10 items for the partition, 11 of 11
for the top, in the recorded runs).

The large views are built and not committed:

=======================================  ===========  ================================================================
view                                           bytes  sha256
=======================================  ===========  ================================================================
tlk_linker/parasitics/ff_n40C_1v95.spef   59,925,535  5405abdc85a8c119ca4af984fa87be54af4d6ab1cdc6f3089900f42db6729a03
tlk_linker/parasitics/ss_100C_1v60.spef   63,304,870  fea3ea837f53cac13e51c54cc5122276f8dd75a0328473b8fdc8c05feadbf4a3
tlk_linker/parasitics/tt_025C_1v80.spef   62,110,758  1161a6a2a28baa28f9d199720a63d5f1a726814c5e501bcc2f87e065580ab351
tlk_linker/tlk_linker.gds                 48,235,234  37dfbd2fcac80ae89acb2974404177876fc2724513a8ee8910b06066da5f5417
tlk_linker/tlk_linker.lvs.v               10,993,089  a91155932683761d0a3196e72db547fc4e64ca5c352ec34bbf89cfd3cc18f3ba
tlk_linker/tlk_linker.v                    7,369,773  0b4103ce1da9a16c1b7093ec5f16d3fdd917bd55a41501a8d414486dc8c05bf5
tlk_top/parasitics/ff_n40C_1v95.spef     139,968,670  80852bc2cf7c8ffca5dfe7e59b25809037ed26fdec79972a1698e254d08e1703
tlk_top/parasitics/ss_100C_1v60.spef     156,344,758  ee37c829e6610e43aa2aaa2fc47b277ae4f1aeb5ac99bdb7290c707f5b58c611
tlk_top/parasitics/tt_025C_1v80.spef     148,220,856  6d1b0157279fb6708e1a2fade9aa15f8c920ba056e8bd9698f9ab06c08b919a7
tlk_top/tlk_top.gds                      185,187,716  9710ed20153a3e059a8e559dc73afd61e0292eac090cae33a4a8d1c7f68a54eb
tlk_top/tlk_top.lvs.v                     34,497,411  c816216d875fc97ac4f63cce9e1e3ef210cbceb040c4c60b79312c65876129e9
tlk_top/tlk_top.v                         20,704,987  a210aa0bffc9fbbd7c2543eeb30d4912896571d485fbea601586a38459ee8fe2
=======================================  ===========  ================================================================

Every written SDC is read back on its own level with the hand-off parasitics,
setup at slow and hold at fast. The slack is reported and not judged:

==========  =====  =================  ================
level       mode   setup, slow (ns)   hold, fast (ns)
==========  =====  =================  ================
tlk_top     func   -0.122             +0.039
tlk_top     shift  +6.881             +0.039
tlk_top     bist   -0.122             +0.039
tlk_linker  func   -0.686             +0.088
tlk_linker  shift  +6.842             +0.110
==========  =====  =================  ================

Both setup misses come from the views' own assumptions, where sign-off and
flat timing of the same layouts pass. The top's read-back times the
partitions with their Liberty views and the SPEF of the hand-off extraction,
which reads some long nets slower than sign-off's. The partition's misses
lie on ``trk_key_tag`` and ``trk_key_index`` outputs (worst
``trk_key_tag[0]``, -0.69 ns): each port's budget is the worst instance's
required time measured on the routed top, with that instance's wire lumped
as a load at the port. Flat timing of both levels passes the same paths by
0.009 ns (run record *Top closure*). An integrator who hardens the partition
again against these budgets must expect to close those outputs with some
margin beyond the budget.


Hand-off views of layout T
--------------------------

``make handoff`` on the final layouts of layout T (scripts of commit
1e56829, run record *Top closure*) rebuilt all 33 views in 88 s, and ``make
handoff-update`` replaced the committed small views; both sign-off runs of T
then held them equal to the rebuilt ones (``rebuilt``: 10 of 10 and 11 of
11). The large views:

========================================  ===========  ================================================================
view                                            bytes  sha256
========================================  ===========  ================================================================
tlk_linker/parasitics/ff_n40C_1v95.spef    59,111,939  95468a8a7df12c6c3c39e522bbc7a13f09b8c4b4dd060850308a69e49d4c12f4
tlk_linker/parasitics/ss_100C_1v60.spef    62,377,414  7f1e6a74b9b81f868c7d181e0540fb348c5a23193bdbc2c8ce0d5fb2abcce01f
tlk_linker/parasitics/tt_025C_1v80.spef    61,254,602  60e9af3d207bc8277898f5a6518e86f1c0b40b4e8e287ca8269951133edf7fd0
tlk_linker/tlk_linker.gds                  47,821,378  7e3b755a4a8eca07957eb11d648f165af41ad6d288507e27d8420b66d1ce8589
tlk_linker/tlk_linker.lvs.v                10,917,375  e17090966ba9d2e66d08551611947a3c6c0e830097f43dc46b22457b69c4c929
tlk_linker/tlk_linker.v                     7,326,723  2e51ad39c4e3723113cc4b8d39dea326f6de15724b4270d7af87d10b83697980
tlk_top/parasitics/ff_n40C_1v95.spef      133,092,251  dfce8a7a891391238e0e223c54f4a5af401268cab042ba7e62f586d8f41d7ac2
tlk_top/parasitics/ss_100C_1v60.spef      148,798,958  4d1efbbc1995d3892823754da7e22b168c6fd7b777151d82647d2a9ed2b2ea28
tlk_top/parasitics/tt_025C_1v80.spef      140,969,805  5a5b0bbe871b89a350898417825bb9d36a157276e6abf1341bfc4354a4c65023
tlk_top/tlk_top.gds                       179,342,342  36cd830597cbc1dfb3819eb1cf127a476b693a3d7ade33eb1a1a378513780576
tlk_top/tlk_top.lvs.v                      34,603,098  b49817d3fc22c9b1921e02b180b7523921fde20811e147d68f0ed0fe5b4032a4
tlk_top/tlk_top.v                          20,762,528  31e44ea53f1416058bacd12effb0f705b303387802baa3f48be64ba7f972e3f4
========================================  ===========  ================================================================

Read back on their own levels, the SDC give setup at the slow corner of
-0.046 ns in func and bist and +3.446 ns in shift on the top, -0.262 ns in
func and +3.406 ns in shift on the partition, and hold at the fast corner of
+0.030 ns on the top and +0.039 ns on the partition. The hand-off does not
judge them; flat timing on T passes.

Hand-off views of layout Y
--------------------------

``make handoff`` on the final layouts of layout Y (scripts of commit
7287044, run record *Top closure*) rebuilt all 33 views in about a minute,
and ``make handoff-update`` replaced the committed small views; the top's
recorded sign-off run of Y then held them equal to the rebuilt ones
(``rebuilt``: 11 of 11). The partition's layout and its large views are
those of T; its budgets and SDC, measured on the top, changed. The top's
large views:

========================================  ===========  ================================================================
view                                            bytes  sha256
========================================  ===========  ================================================================
tlk_top/parasitics/ff_n40C_1v95.spef      139,440,226  be53c3c31e709366ab7568f24e991ad7113295f2c3fd6b5aaba5015e2591f12e
tlk_top/parasitics/ss_100C_1v60.spef      155,798,702  4f0ba72a4bebd151527334aef3cb521392d87f9103b645d1e1f3dc67f0099cdd
tlk_top/parasitics/tt_025C_1v80.spef      147,767,868  2168d76f85e3d580c2b469a91ab0d282f274bf1ee662bbb89513a6d214fc6be5
tlk_top/tlk_top.gds                       183,837,444  96d6257392fe4a0875e8f2a9db25d2684f5a69a3a48f1370e47c5e5327811f3d
tlk_top/tlk_top.lvs.v                      34,593,903  ccb44fc773fcee110f1cb74895b957a61b4857d52414b8ce08dd54ff933242fb
tlk_top/tlk_top.v                          20,756,497  c73216158f2d5f7bee71b06ea501be5c437bb73312d5085831299ebdc9d723da
========================================  ===========  ================================================================

Read back on their own levels, the SDC give setup at the slow corner of
+0.030 ns in func and bist and +5.191 ns in shift on the top, +0.015 ns in
func and +5.152 ns in shift on the partition, and hold at the fast corner of
+0.067 ns on the top and +0.060 ns on the partition. The hand-off does not
judge them.

Hand-off views of layout Y5
---------------------------

``make handoff`` on the final layouts of layout Y5 (scripts of commit
9dcdbfa, run record *Top closure*) rebuilt all 33 views, and ``make
handoff-update`` replaced the committed small views; the top's recorded
sign-off run of Y5 then held them equal to the rebuilt ones (``rebuilt``:
11 of 11). The partition's layout and its large views are those of T; its
budgets and SDC, measured on the top, changed, and only antenna values
changed in the top's LEF. The top's large views:

========================================  ===========  ================================================================
view                                            bytes  sha256
========================================  ===========  ================================================================
tlk_top/parasitics/ff_n40C_1v95.spef      138,855,750  2103f0e958226e093479999c55f56c3cdc8dfd6e5896db99170052b04304fef0
tlk_top/parasitics/ss_100C_1v60.spef      155,145,927  9e8bb446b53ffd9b0aaecbdc064534f842d4fa326765a7aab288b80eb9804310
tlk_top/parasitics/tt_025C_1v80.spef      147,099,521  24e18c62001cfe78c23ada4442f55b8368d3d9ca0bf667d53d93336ee8e9fc96
tlk_top/tlk_top.gds                       183,483,386  a6baef01ee61142e33058a65bbc7a6f376e41fea1b8b2e7aa7830dc2e3e19214
tlk_top/tlk_top.lvs.v                      34,577,941  6eb27bb19e0c2a164c7582231fb8b64d1fac39fd80160d306dfeac05d3f26593
tlk_top/tlk_top.v                          20,748,285  321b1af5b4eeb297ae5dabb72e4f43249d7555b100fa97976fc28e209643d717
========================================  ===========  ================================================================

Read back on their own levels, the SDC give setup at the slow corner of
+0.056 ns in func and bist and +5.180 ns in shift on the top, -0.019 ns in
func and +5.140 ns in shift on the partition, and hold at the fast corner of
+0.063 ns on the top and +0.061 ns on the partition. The partition's miss is
its output ``trk_key_tag[1]`` against an output delay of 5.117 ns measured
on the top; flat timing of both levels passes (+0.238 ns). The hand-off does
not judge them.

Hand-off views of layout Y11
----------------------------

``make handoff`` on the final layouts of layout Y11 (scripts of commit
66a3e38, run record *Top closure*) rebuilt the views whose inputs changed,
in 55 s, and ``make
handoff-update`` replaced the committed small views that changed: the top's
three Liberty views and the partition's budgets and SDC; the top's recorded
sign-off run of Y11 then held them equal to the rebuilt ones (``rebuilt``:
11 of 11). The partition's layout and its large views are unchanged. The
top's large views:

========================================  ===========  ================================================================
view                                            bytes  sha256
========================================  ===========  ================================================================
tlk_top/parasitics/ff_n40C_1v95.spef      138,861,188  34f70fb054bf48bfd2885015744d05d4c757f61f063aa8faa35ee2d441acf22c
tlk_top/parasitics/ss_100C_1v60.spef      155,151,719  b1fc825a12038598ae457c4702164c4d5fa64d86218d1982742fec799eaafe56
tlk_top/parasitics/tt_025C_1v80.spef      147,105,278  a11a30488380a217644e106e33c5066b05310586a0c04108f7889e13e39e417a
tlk_top/tlk_top.gds                       183,487,324  3fe7b26c67d1d908c1151f851581625bcbeab3955d7a10de212da0b3559f4aad
tlk_top/tlk_top.lvs.v                      34,577,817  0050ad50de76b3bde725dd1154c8d7642053725846ceeeda264a08625e59a3ea
tlk_top/tlk_top.v                          20,748,317  4ed402fd3c371a6dd77e02176ae72a6dfbe4f7e753a025359108175c32fb93bf
========================================  ===========  ================================================================

Read back on their own levels, the SDC give setup at the slow corner of
+0.057 ns in func and bist and +5.180 ns in shift on the top, -0.018 ns in
func and +5.140 ns in shift on the partition, and hold at the fast corner of
+0.063 ns on the top and +0.061 ns on the partition. One partition output
misses, by the whole of the TNS; flat timing of both levels passes
(+0.236 ns). The hand-off does not judge them.

Hand-off views of layout L13
----------------------------

``make handoff`` on the final layouts of layout L13 (scripts of commit
626cc7c, run record *Top closure*) rebuilt the views whose inputs changed,
in 49 s, and ``make handoff-update`` replaced the committed small views that
changed: the top's LEF, three Liberty views and SDC, and the partition's
budgets and SDC. The top's recorded sign-off run of L13 then held them
equal to the rebuilt ones (``rebuilt``: 11 of 11). The partition's layout
and its large views are unchanged. The top's large views:

========================================  ===========  ================================================================
view                                            bytes  sha256
========================================  ===========  ================================================================
tlk_top/parasitics/ff_n40C_1v95.spef      140,593,272  108b0ffa5d754d30ef84c20e25bcd0aa4ac93bdec449e731da50f0b10cce1f7e
tlk_top/parasitics/ss_100C_1v60.spef      157,009,371  5191571ccd32084a5f5422a955c06b9d89c5bd36df0950ea80a46a9939f7d721
tlk_top/parasitics/tt_025C_1v80.spef      148,969,967  71a736308f27e4932f92229531145dad379c2a0a5e73b20782c5d4074bd6089e
tlk_top/tlk_top.gds                       184,652,740  2bfe25a7db42d79b550aa643048881eb4baa2a4b6d59ecc186fedc7bd71f97de
tlk_top/tlk_top.lvs.v                      34,558,128  f331cd3cf86b6c410f5466814dac18acee7b040cb03c37b9d74a9428ab02d486
tlk_top/tlk_top.v                          20,739,652  1085555f4911345ce4128ccf1d42db441ecfa475200a6fe98d168c53f7e4d316
========================================  ===========  ================================================================

Read back on their own levels, the SDC give setup at the slow corner of
+0.029 ns in func and bist and +5.613 ns in shift on the top, -0.060 ns in
func and +5.579 ns in shift on the partition, and hold at the fast corner of
+0.060 ns on the top and +0.069 ns on the partition. One partition end
misses, by the whole of the TNS; flat timing of both levels passes
(+0.237 ns). The hand-off does not judge them.

Hand-off views of layout N2
---------------------------

``make handoff`` on the final layouts of layout N2 (scripts of commit
151d298, run record *Top closure*) rebuilt every view, since both levels
changed, and ``make handoff-update`` replaced the committed small views of
both levels. The top's SDC give the segments a minimum input delay of
0.15 ns, and the partition's Liberty views keep their arcs to ``scan_out``.
The three top SDC take ``g_quadrant[3].u_station.g_cand[1].word[1]$_DFF_P_/CLK``
as the budgets' reference register. The large views:

========================================  ===========  ================================================================
view                                            bytes  sha256
========================================  ===========  ================================================================
tlk_top/parasitics/ff_n40C_1v95.spef      136,578,794  48056a527a91ca1ebb0b3e08f648ae423071dfb44742b961e29703c189b24fcd
tlk_top/parasitics/ss_100C_1v60.spef      152,248,451  846d38f9e584e26355a3d4f15c453f767dd264773be5a70402f507dc31d8362b
tlk_top/parasitics/tt_025C_1v80.spef      144,554,698  83fd7be957614d2035de05a8077399bad7f719a739fd80892d68ac6cbd4fade9
tlk_top/tlk_top.gds                       183,049,416  108e3ab0263064e64b7b7bf5a0b5fb3e367d15f8f1f0c9f5aa1cae54f35fe3f7
tlk_top/tlk_top.lvs.v                      34,565,726  6a5114eba31e5f6b150a9d60ff82ec8aee0028c536f0ef1010d2e451076c7090
tlk_top/tlk_top.v                          20,768,378  e4e85015b15bd58004a3d3a860df6855dad47f676d07e233bb86c865901ce2b2
tlk_linker/tlk_linker.gds                  48,443,790  863a6e7df837661f5a8e9b5755fdc2f92db88db58943d06d46990f5dcad751b7
tlk_linker/tlk_linker.v                     7,342,006  3f2e4f8a4350d9fb945c445d23212fe9140ccd68c58547a52d7cc9230c2de129
========================================  ===========  ================================================================

Read back on their own levels, the SDC give setup at the slow corner of
-0.073 ns in func and bist and +5.080 ns in shift on the top, -0.109 ns in
func and +5.595 ns in shift on the partition, and hold at the fast corner of
+0.047 ns on the top and -0.039 ns on the partition. Flat timing of both
levels meets setup by 0.054 ns and hold by 0.033 ns. The hand-off does not
judge the read-back.

Hand-off views of layout N4
---------------------------

``make handoff`` on the final layouts of layout N4 (scripts of commit
bdde34a, run record *Top closure*) rebuilt the top's views and the
partition's budgets and SDC, and ``make handoff-update`` replaced the
committed small views. The partition's layout did not change, so its GDS,
netlists and Liberty views are the ones of N2. The top's SDC hold the three
``bist_en`` delay registers of each table access in func and bist, as they
hold the decoder's sampled copy, and still take
``g_quadrant[3].u_station.g_cand[1].word[1]$_DFF_P_/CLK`` as the budgets'
reference register. The large views:

========================================  ===========  ================================================================
view                                            bytes  sha256
========================================  ===========  ================================================================
tlk_top/parasitics/ff_n40C_1v95.spef      138,210,895  b098af0189058fd76a7412e4576e7c33944267ed686d89c2263e6742f95014db
tlk_top/parasitics/ss_100C_1v60.spef      154,416,932  b1f2db69ecd1df8eb91c55b5dbf698309d47f07556d3c6879f1dde124652aa14
tlk_top/parasitics/tt_025C_1v80.spef      146,436,330  c4277beb7a3a8a6f878abae8c78237e3fb6b4c6f852679a114fdf1ba51fe1c92
tlk_top/tlk_top.gds                       182,966,972  7bdeb359f365d6beb94759ad6e3b4276503bbff38a2043f3e25e8c8340528239
tlk_top/tlk_top.lvs.v                      34,407,629  b090b1d5e13875af7832741715552b56804e3fc085a055d7a06c30cc18d5003b
tlk_top/tlk_top.v                          20,663,743  d6a2273b5af3425fd7126d5479999f464b36e6907c84a1a477581ee102ee78ee
tlk_linker/tlk_linker.gds                  48,443,790  863a6e7df837661f5a8e9b5755fdc2f92db88db58943d06d46990f5dcad751b7
tlk_linker/tlk_linker.v                     7,342,006  3f2e4f8a4350d9fb945c445d23212fe9140ccd68c58547a52d7cc9230c2de129
========================================  ===========  ================================================================

Read back on their own levels, the SDC give setup at the slow corner of
-0.056 ns in func and bist and +6.930 ns in shift on the top, -0.142 ns in
func and +6.875 ns in shift on the partition, and hold at the fast corner of
+0.073 ns on the top and -0.132 ns on the partition. The hand-off does not
judge the read-back.

Hand-off views of layout N6
---------------------------

``make handoff`` on the final layouts of layout N6 (scripts of commit
f2608b9, run record *Top closure*, section *Partition pins' antennas:
layouts N5 to N7*) rebuilt the top's views and the partition's budgets and
SDC, and ``make handoff-update`` replaced the committed small views. The
partition's layout did not change, so its GDS, netlists and Liberty views
are the ones of N4. The top's abstract carries the antenna values of N6's
pins. The top's SDC now take
``u_merge.g_slice[3].u_slice.g_history_key[19].stored[43]$_DFF_P_/CLK`` as
the budgets' reference register. The large views:

========================================  ===========  ================================================================
view                                            bytes  sha256
========================================  ===========  ================================================================
tlk_top/parasitics/ff_n40C_1v95.spef      138,473,331  61444b2e3509cfae3c482f12219c0800cf6142601e7768f346c45e67268fd6ab
tlk_top/parasitics/ss_100C_1v60.spef      154,763,942  273223738f91ae35ea0ba90267538e8a349b0985fffe3525358eddb0f533060f
tlk_top/parasitics/tt_025C_1v80.spef      146,783,697  3ec95eb1590ebae4782288f7f2e3e39c17f51fc280f7ade571e708d77063cd84
tlk_top/tlk_top.gds                       183,104,904  6ce77e9fc9dfbe5061d6f19afda6ef90d047e5b699acc5a7b46867533f4c2880
tlk_top/tlk_top.lvs.v                      34,338,015  9e0b45654971c1efc4e76987ea041134081c0d1a7a38087b3e430348a258d07d
tlk_top/tlk_top.v                          20,629,793  824a3f54ad50b653489e09f562c1490ba50c8ffac54193a459c6ad9452ed5bfe
tlk_linker/tlk_linker.gds                  48,443,790  863a6e7df837661f5a8e9b5755fdc2f92db88db58943d06d46990f5dcad751b7
tlk_linker/tlk_linker.v                     7,342,006  3f2e4f8a4350d9fb945c445d23212fe9140ccd68c58547a52d7cc9230c2de129
========================================  ===========  ================================================================

Read back on their own levels, the SDC give setup at the slow corner of
-0.039 ns in func and bist and +6.911 ns in shift on the top, -0.127 ns in
func and +6.856 ns in shift on the partition, and hold at the fast corner of
+0.073 ns on the top and -0.138 ns on the partition. The hand-off does not
judge the read-back.

Hand-off views of layout N7
---------------------------

``make handoff`` on the final layouts of layout N7 (scripts of commit
27293f6, run record *Top closure*, section *Layout N7*) rebuilt the top's
views and the partition's budgets and SDC again, and ``make
handoff-update`` replaced the committed small views. The partition's own
views are still those of N4. The top's SDC take
``u_merge.g_slice[3].u_slice.g_history_key[1].stored[9]$_DFF_P_/CLK`` as
the budgets' reference register. The large views:

========================================  ===========  ================================================================
view                                            bytes  sha256
========================================  ===========  ================================================================
tlk_top/parasitics/ff_n40C_1v95.spef      138,562,661  60a7f91059a2e64f02a46bec368b438c9683d15f050fa4f8009bfa53cc679593
tlk_top/parasitics/ss_100C_1v60.spef      154,819,762  bffda71e7c1aac63c878e735dce17bddecd08bac33625e1d39e9ce7929147084
tlk_top/parasitics/tt_025C_1v80.spef      146,807,392  e128623b670a4728bd0bde12a8c4ebe3ef20b231e181e32e47f375df5819636c
tlk_top/tlk_top.gds                       183,169,618  dda888ac102fe50e8fd74bfb99c6292a88331c3221790a4fd145015ee64a6d2b
tlk_top/tlk_top.lvs.v                      34,346,183  3d8640998037c6ffd15dbc3fdd347d445bc3f1258299512d74e1cba752917892
tlk_top/tlk_top.v                          20,633,677  c8471423b94f903ced6363ece6bfa2a8ac576e78b996af93a670ffc95beda749
tlk_linker/tlk_linker.gds                  48,443,790  863a6e7df837661f5a8e9b5755fdc2f92db88db58943d06d46990f5dcad751b7
tlk_linker/tlk_linker.v                     7,342,006  3f2e4f8a4350d9fb945c445d23212fe9140ccd68c58547a52d7cc9230c2de129
========================================  ===========  ================================================================

Read back on their own levels, the SDC give setup at the slow corner of
+0.054 ns in func and bist and +6.923 ns in shift on the top, -0.028 ns in
func and +6.873 ns in shift on the partition, and hold at the fast corner of
+0.071 ns on the top and -0.138 ns on the partition. The hand-off does not
judge the read-back.
