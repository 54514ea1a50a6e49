080003fb400dc007
0002e0000001c027
000b0c000000001c
00f113fd3fff4013
000550019ffbbfee
008007fe1000000a
00f8e7febfffbff7
000f87fe0000c000
001268001ffdffec
00e99c000000800d
00f8bfffd0007ffc
0008940000067ff3
00eab802bfff7ffc
000af3fee0000012
00f9180000047fad
0004740000003fff
000f9fff90038012
00071802efff800b
00f0800000000000
007ffc00200a8008
001568011000000b
0004f0000ff68001
00f0a80050040017
00000c0000003fc1
000f23ff8006c004
0000ec0000003fe8
000fa3ffc0068000
00050c00400b7fe6
0006cc00c005bfea
0017840000000004
0008a7ffc001ffdb
000cdbff40000038
000d3c006ffd8000
0004f80000078000
004e23fee004c004
00ec77fe80070013
00fa840000003ff6
00ed6c0010024000
00f063ff10003ffe
00117bffb00b3ff6
000ef4000ff70000
00eafc000ff80000
000910007002bfe8
00057ffffffdffff
000497ffd0000002
001733ff60000000
00eae4000000fff8
00fb180320008000
000884004ffb0001
000147ff1fffc000
0014800000064000
000534000fffc044
00e89000a0003ff7
00f32bfe9ffd0006
00ea780000043feb
00fc8ffacffc0024
00ecc400affe001b
00019bfff001c004
008007ff9ffb801e
0010e7fec00b8002
0006dbff2ffdbfe1
00fd68000ffebfff
00f6940000020007
00eebffefffb003c
000b600080003fff
00f060004000ffff
00159bff4ff53ff7
0010a00200033ffa
00f768000ffb7fec
0011880070000012
000af4006001fff6
0010c40070027ff8
00eb1bfe90000000
00f0a8000ff9fffa
0000680170023fff
000d9c000ffe800c
00fb2c0000003ff8
007ffc00cff9c007
00eab40010037fdd
00fb17ffdffe4006
000b2bff30003fea
00f50c0000003fe8
00f54c00f002c049
00e91400e0013fff
00eb4c033ff30007
0016c800fff70000
00fed0008ff68000
000e940040004000
00ee780000003ff9
00eee0003ff90000
000ee40010003ffc
00fd2ffe50003fd2
000cfbfe8ffa8000
004e20002ffeffd4
00068800a002000a
001334000ffec010
00f767ff60030010
00f8a800afffc008
000b2c0020010000
00ed5bff50013ff9
000003fddffe0010
00f51800d0003fd9
00f4cc0000000000
0015880030003ff6
00f8d3fecffa3fee
0007080000010072
00fb8c025002401a
00f14002d0074006
0010d00170054005
000297ffeffec000
00ee93feb008bfff
008000004ffe8000
00f344000000001c
00e99bffd0000000
0015a0000000bffb
00018fff70003fe1
00053ffc40040000
00eaf3fd90003fcd
0002e7ff2008bff4
00f66c00fffb400a
00b1e3fea009c00d
0011640040074012
00f67001a0003fff
000d180110038000
00f3100050003ffb
00129800cfff3ff9
00f6ffff500ec000
0002fc005ffdffe2
00f5980000000000
001347ff80037fe5
001583ff90003fe6
0002a3ff100f8006
00e984000fffc000
0015380060103ffa
00fc8402a0063fef
00f197fe9000001e
00ef13ffb0013ff3
000490000fff3ff7
001f43feeffc0000
00f0c4007ffefffe
00febfffaffb4000
00092c008ffe3fd2
00e93bfe40004005
00ff7bfdb0073ff9
00ea9800c0043fdb
0008b40000017ff8
00f12c0140058000
000f84002ffdbfed
00ea8c01c0003ff1
00172c00dffdbff6
00112c00eff38008
00ed10000ffd3ff2
00ed740180003ff3
00fcd00030040003
00f8cffe4006bfe9
0005880080000000
000f0c0050020019
00f67ffe60003fe4
00000c00e002800d
00f097fee003400a
00f2c802d000c000
001274006ffd8001
008000011ff6c01c
00176bff70008000
00128800d0000000
00113402dffe4003
00fe9400c0003fee
000970003ff8ffe4
00018c00c00affef
000caffeaffe4000
0002d80010018004
00e93800afff8009
00f177fed000000b
00f6abff000dc010
000b4bfff0003fe5
00057bfc20003fd3
00fff7fff0007ff1
0012a400e000fff9
00f073fdf0087feb
00172800b002bffe
001463fdd0003fdf
00feb8009ffcc000
0016f000e0000015
00b1e3ffbffcc003
001464000fff3fe7
00f8d7ffbffc8030
001370003ffcbfe6
00f347ff20003fed
00138c00b000000a
00ed680100024000
00148fffb0000000
008003fcd0007fec
000003ffc007ffb1
0014f3ff8000c000
00118c00c0040000
00014c015ff27ff3
001f4000000dfff6
000eebff90000026
00fc9400000a8000
000b57ffa00e7ff4
00fd7bff40003ff3
00f6f80080000001
00fb9c010004c01a
001190008ffe8000
00f4a406d0000000
00e95fff00003ff3
00eac001cffabffd
004e20000fffbff5
00fd70043fff801c
00e8a801d0007ff1
0014a8028fff4000
00f733febfffc000
00f2f001000bfff7
0006f3fde0014008
000b4fffbfedc000
00f4e7ff9ff7bffa
0002cbff20030025
000ef40020000018
00112800c0074012
00f958008ff88002
00f8affe2ffe3ffc
001333fffff4fffd
0010f3ffeff98000
00e9680000017ffe
000cec044006400f
0010e404d0020000
000113fd50000031
000a9c0090000008
00076bfed004bff1
00eacc000ffa3ff5
001f40000ffc7ff4
00ef97feeff88000
000703fd1ffe400a
00fa8400affefff6
00fda3fffffd800c
00ec94009ffcbffd
00e96801a001c013
001484047ffbbffa
00128c000ff50000
000ecfff90000000
000b7ffed0003fe7
000957fcc0013ffc
00fb10000ffe4000
0002b0005ffdc011
00027c0350003ff8
0008e7ffeff53fd7
00efa0000ff90000
00e0c0000ffb7ff1
000793ffbfffc019
00011c00cffa401c
00f513ffbffe7fed
000783fd0003ffee
0014e0010ffb3ff6
0080000170034027
00f10c007ff73ff4
000b300450004000
00f0e8006ff6bffc
00f360007ffcc00b
00f893ffd005fffa
00ed83ff70040015
007fffffdffac000
00050c001005c000
0016c000400a4040
00ff3fff60003ffd
00f117feb000000b
00ec940190040025
00fd44000003c02f
000d44036003fff5
00f938000ff1fffe
000d3c015fff3fed
00f2c8017ffc3fd6
00eea40050000000
00f364002000c031
008003feffff400c
000c80020ffb4013
00ff5ffeefef002a
00f0e3feb0000001
00eb600000000022
00f17bfd6ff40000
000553ffe0053ff7
00fa94014000001e
00f928000002c003
00015c0040000003
00047c006ffdc025
000970006ff97ffd
00eb9ffe2ffb3ff8
00000ffdeffc8001
0002dc0000000014
00000c0240000000
000f8bfdd0044010
0014ac000003bff3
001f40023fff4028
001f43ff600c0000
00f2c000eff63ff9
00039c000ff73ff4
00f15401c000001e
00fa97fd90000000
001507ffafffffd1
00095fff1ffdbffd
001123fe5002fff4
00f6a400000fbfe7
00f2b8002ffec000
00ed50031ff30010
000b9bff90003fdf
00ee83ff4ffebff6
00fee800b0000008
00f793ff8fff400e
00eaf0005ffebfd4
00000c0000000000
007ffc00aff88000
00eef4000007fff3
00eaf40000023fe1
0008b4000000402f
0012abfe1006c001
001267fec002c000
001580007001800b
0016d80150007fea
00f36c017005400f
00128fff1ffd0006
00f0c7fff00d8018
007ffc002007400f
000e67ff5ffdc020
000ee0024fffbfff
00118bffbffc807c
00f934019ffc8019
000c7bf9e0000014
00f0f0000fff7ff4
0000d80300060000
00f13c000ffb0000
00fab000000c3ff8
00eeb00000000008
00f14bfd9ff2c01b
00f3940060008003
00f168000001800c
00fabc009000c004
00069ffef0038000
00f6c40080010010
00ef88036004bffe
00074400000a7ff6
00e9940030017ff5
000768051ffc0000
000b5bffcfff8000
00b1e3ff4ffbc01f
000b4400cfff4000
00f2600090000000
0012fbffaffe3ffc
0015040010004000
00ed00008ffcc02f
00177fffeffc8000
0000c3ff1002bfef
00f6d40000014013
008007ff1000c016
00f0c80090018008
00169c000ffe7fd7
004e20000fff403c
0010a3fef0027fe3
00faebffdff20012
00ef580000028003
00109fff2004ffed
001740000ffcbffa
00f10bfe500f8000
007ffc000ffeffdf
00176fffeffabfff
000744000ffb8023
000d7fffa004001f
00eedc0000053ff5
0005000080003ffd
00027c002ffcbffc
00ed07fe40000000
000917fffffb8010
00f170004ffd8016
00f31803aff78002
00174bfdb001bff1
001f40000ffd0000
000917fe3ffa4000
00e974000fff4007
00ed47fef0097ff0
00f2b40000004051
0008bbff9002bfee
00fa77fe4ff88000
00f8abffeffdc007
00ff74000ffcfffe
000ecbff1ffb3ffd
004e23fe4ffdc010
000c88038009005e
00e90ffd3ff53ff8
000563ffd0003fdb
0016980040007ffd
00f383ff80020007
000558015fff8000
004e200000000000
001688000ffe4000
000f8ffe0ff90008
001090000002c008
000714000000bfb3
000547feafff3fe5
00eb8c000002ffd3
00f0e7ffc004c00a
00ec7bfc10017ff4
000aaffb4004c000
00ea9c003ffe3fea
0016c0004ff87ffa
000cf7fff00b000d
0004cffecffb001b
001674018ffafffd
0010d3ff8ffc7ff5
000a940000000007
00b1e00010058004
00fc8ffed0000000
00f6d8015009400e
00f09fff70003ffd
001557fedff9400f
0000d7fef006000a
00ea900360003ff9
00fad7ff300b8006
00fc6fffaffe7ff1
00ed0c000fff8006
001363fffff8bffb
000003fe4fff401f
000c77ff60003ff0
00f313ff70000000
000377ff7fffc010
0004b8008ff27fff
000077fec0037ff1
00048001b00d4004
00f99bfe7000bfe4
000000000fff8007
00f26000900ac004
00f4c7fff005fff2
0000b401dffffffd
00fa8ffe2ffeffeb
00e960000fff8007
000f0fff7ffd800a
008007fe50000003
00fea8024ffd7ff3
0014d7ff4ffa0000
001318000000801c
000113ff8003c00c
00f3480050024003
0012a801c0053fe9
000d300120044000
00f2940000003ffa
0012effc300abffe
001770004ffdbffb
000938030000001d
00f0dffcbffb8000
0080000000010000
00f2b3ffc004c002
00fcb3ffb005fff7
00e99fff6ff73feb
00ed1ffebfffbffe
0015600090013fd6
00031bfee0034000
00ff88000ffdc01c
00fed80000000054
0008bbffb0000000
00ed2c0000063ff9
000b4001d00bfff3
0003940000003ff2
00f56bff0fff8003
000abc000ffd0002
00ecd7fed0104002
000ae3fffffb0000
00fff400e0000003
00eb53ffb0118043
00fb87ffe0017ffe
0013180050028020
007ffc00a001c00c
00f703fcf001ffe5
00f19c0000003ffe
00ed7c01bff54000
000cc400f0020000
00eaebff80014007
00ed7ffd70043ff0
00f98c0000000014
00f514003000bfde
000ed0000000000d
00ee640000003ff3
00093ffcf0048039
00f6affdf00d7fd6
00f3900130000000
0005280000060000
00f0e3fe50040032
00f367ffcff40000
00e0c0011ffe402b
00ea78000ffcc022
000b63ff500e8000
00f2fc001fff3ff6
0080000000047fd3
000d0bfeaffabfe5
00fd8bff7ff2c003
00eb1bff00047ffd
00fae3fd60004001
00fae4000000c000
00ea9c0000018000
00fb2bfafffec00f
00000c000000001d
00f75bff30060008
00e91000200a4003
00090bfec0028010
0006900000000000
00f0dc0000090000
00f07fff4ffafff4
00f564004001bffd
00fff40200003ffb
000f480000000011
00eb5c001fff4002
00f2d80010057fae
00f2bc0000003fed
008007ffcff1c017
00f8c00120000001
04ecd3ff10188004
09fc93ffc0003ffb
01f72c001fffc005
01ea63ff8fffffff
018003ffefff7ffa
01ea740000004008
0101780000003ffb
010efc0010008000
01eb6ffff0004004
01f7940000000000
0100000000003fff
01f6f8005ffd0000
01ee7c0040003ffd
01ed10000000bffa
01ef97ffffff4000
011324000fffc000
010003ffd0000000
01b1e00030000000
01f8d40000000004
01f108000ffd8000
01173c0000000006
01fedbffafff7fff
01ed28000ffefff9
0100e00000004000
01faf3ffa0000000
01f4d7ffe0000001
01148fffdfff4001
010093ffe000bff7
01f17fffb0000001
01fb27ff40000000
0107780000018000
011484001ffe0000
01f6780000017ffc
011390000fff400a
0102640000003fef
0109580000000000
01ee80001ffe4005
010f34001ffe4004
0102c3ffd0004003
0104cc0000014002
01e0c00010003fff
01f0600020010000
0116d40000014000
0115400000003ff8
010f13ffaffe0004
01f1900000000000
01f52bffffff0000
01eeb4005ffefffe
018007ffffffbffd
01f79c000fffc000
0109280000000000
0110840000000004
0102f0000fffc000
0116d80000008000
010077ffefff7ffe
0108f7ffe0000000
0105580000003ffd
01f8affffffdc000
01fef000a0014000
010b88000ffefffe
01ef200000013fff
01e890001000c000
010487ff80000000
01fd940030000000
01fec00020000000
01fa700000004000
010eefffd0000000
01f2a40000008000
017fffffe0004000
010e680000020008
01e0c3fff0000000
01b1e0000fff8001
0100b40000003ff9
01eb1fffe0000000
01f758000ffeffff
0115740000000000
01e8d7ffd0000000
01f3440000004000
01f18fffefff7ffe
010b80011000000d
01118bff80000001
01027fffffffbffe
01f96bff5fff3fff
014e23fff0004000
01011fffbffe8000
01091c000000000b
010a8bffc001fffe
0106ac0000003ff8
0116b80000000000
01eaa00000018000
01ed1c0020003ffa
0107600020004000
01069c000fffc000
01ed6fff90003ffc
017ffc0030023fff
01f2900000003ffa
01feb3ffd0023ffe
01ff600000003fff
01f6bbffefff0001
010f880050003ffe
01eb50002fffc000
01ff9c003fff4000
01116c0040010000
01e92c000000400e
0106f8000ffe8000
01fc6fffe0003ffd
01f8b00000000000
01fc940000000000
010063ff60023ffe
0106c40040003ffb
01e9580010000000
01f9400080000002
017ffc0000000000
01f53c000000bffd
01f123ffe0000000
01ef28000000000a
01f364000fff0000
01f7000000004008
0108dbff90007fff
01069c0000000002
0115400040000000
01f163ff7fffc007
0100000000023ffe
01ef80000fff0000
01f070000fff4000
01fce00000008000
017ffc0000003fff
0102dc000fffc000
01f998008fffc000
0109200000003ffc
017fffffafff8000
01f2c3fff0003ffe
01ef800000000001
0105100020003ffd
0104b3ffb0000001
01f7780000004002
01fba00000000000
010003ffe0000000
01f7400030007ffd
0116600000000000
01f6740000000000
0101540000000002
0107700000003ffd
01f5040000008000
0109180000000001
0112c80000000000
01e9700000000005
01e0c00000000004
01f397ffa0008000
010b1c000ffe8001
01faf0000000c00d
011164000ffdc002
01f8980060000000
01ee8c0000007fff
01f88c0040000002
01feac0000004005
0102b00010008000
01f8d00010000000
0112d8003ffe8000
01fc700000024000
01ec7fffe0003fff
01eee80060003ffd
011180000ffffffc
01fb87ffe0003fff
0106600000000000
01fb0fffc0008000
01f7180000000004
0114ac0000000001
01ef2fff80000000
01f6ac0000000000
01f47c0000000000
01fa98000fff8000
01015bffffff4003
011093ff8fffc000
01f0880000000004
011f400010010000
01ef0ffff0000009
0115040030003ffa
01093fffb0000000
01f2a4000000c000
01fe74013fff4000
0108e7ffeffe8000
01fe87ffe0000000
010904001000000a
01f260000ffb4004
01f8abffb0000000
01ff6bffc0000000
0180000000000000
0101780000010000
01f8d40040000007
0117880000018000
0109000050000003
0109280000014000
0117980000000000
01f590000000c000
01fd340010000001
018004000000c000
01000fffbffdfffc
010ce40000000000
01eb47ffe0000000
0109240000000000
01e987fff0000000
01e8900090000000
01051bfff0000001
01eacc0000000004
0113680000000000
01ef7fffc0003ffc
01ea9c000ffe8001
01ed7800a0003ffe
0101140000000000
01f97bffc0000000
01e978001fff4000
01e90c0000003fff
010998000fffc000
01ed280040013ffe
010ab7ffefffbff8
0112f00000000000
018000004fffbfff
01ed8bffb0003ffb
0106d40000008000
01ff4c0000003ffc
0105780000000000
01eee7fff0003ffd
0116e7ffe0004000
01ff000000000000
01feb00000000000
011724000fff7ff4
01fff7fff0000004
01eeb00060008007
010e7c003ffec000
010acc0000007ffd
01f37c0000000000
01f6e3ffb0000001
01086c0000003fff
0116a3ffc0000000
01f2cc0000000000
010d4c0000003fff
0100f40000000000
0100000000007ff8
01f8ec0000000001
0110680000000000
01e967fff0000001
010b14008ffffffd
01fd98000ffcfffb
01f984000fff8000
01075c0000000000
01e914000fff8000
01f8efffffffffff
01f9980000003ffc
01eeb4000ffe8005
010f800000003fff
01eb600000000002
010b28000000c002
010d800070000005
01157c0000004000
01f36c000000c000
05e8e00000008000
0a0074000ffe8005
020d640030000000
02031bffcfff4011
020ad4000fff8004
021f43ffe0000000
02f31c000000000e
020cac006fff3ffb
02f8d0000ffeffff
02e8d4009ffd0000
02ed9bffeffdbffd
02ed67ffe000c000
02eb07feb0008000
02008bffe000bff1
021703fffffe3fff
02fab3ff9000bffc
021103ff4fffbfff
02011c000001800c
02fcc3ff8fffbfff
02ea700090090001
02136c000ffb0006
02e883ff70038003
02ef8c0000003ffe
02107c0000000004
02f590004ffec002
02f14c005000c000
020cbc0020003ff6
02f747ff80017ffe
02f2a4002ffffffe
028004000ffb4000
02f2a40020003ffb
02f1540030014002
020f27ff70000000
02000c000ffb8000
0212780000010000
02ef97ffe001bfed
02f6f7ffb000fffc
02f663ffb0018004
021170000ffd4006
021687ff80014002
02eae3ff40020001
02038fffb001801e
020493ffb0000009
02f984007fff0009
02e8f00020000000
02fcd3ffdffe4007
020320001ffec002
021783fed0008001
02efa00030004005
0210ac001ffdc000
02fec00000004008
02033bfef0000000
020ab80010000003
020884009002bff3
0214e00040000000
02f4e40030004000
02ea6c0090014000
0212b3ff60003ff4
020edc0010020009
020d9c0020000008
02178800bffec015
0216f3fff000c002
02f0d8000000c008
02e92c00afffc000
02f90fffc0003ffb
02ecebffa0003ff1
02e0c00020003ff0
020e8bff80014004
02058c0090003ffd
02fd28004fff8007
020307fff0003ffc
027fffffc000fffd
02e997ff30010005
02f2780000000000
0210ec0080004000
0206a0003000c005
02f870000003c00b
020b0c00bffe3fff
02f753ffdffe3fff
021f40004fffc000
02f4dc0030037fff
02e910009ffec002
020003ffafffc007
0206f80010000007
02139c0020003ffb
0210fbffdfff8000
0201840030003fff
02f7500000003ffd
020888000fff0000
020d18006fffc007
02faf4003ffdbffe
020b3c0040007ffe
02057ffed002bffb
02fd6000c0003ff0
0202ac000000000a
02eab80000003ffe
0202dc005ffffffd
020730000fff4005
02facffff0000008
02fab00060003ff9
021540006000bffe
02ff7fffe000c001
0206f8001001400c
02159bff5002bffd
02070c00ffff0000
02eab40000003ff8
02047bffcffe4000
020d8bffc0008000
020c8c0060003ff5
027fffff3ffec000
02036fff3000c00a
02f98800affc4002
02fb17fff001000a
02018c0000020000
02e94c000003bfff
02fa780010003ff5
02eb2c0020023ff5
020ecbffe0010004
02f904002fff8000
02f2980020003ffa
02fa700050000002
020153ffd0037ffa
02f8bc004000000e
02072fff70000000
02f2740040003ff2
0217780000008000
0204780000003ffd
02f46bff80000005
0207680010018008
02ff28000000c004
0212e001bffe3ff4
02ff34000ffd4000
02154c000ffc8003
02e88000c000000b
02fd84015001c000
02f14c004000c001
02f49800bffe4017
02ff800050003fea
02ff6fffe0003ffd
021264010ff94000
02ee77ff7ffffff8
02f70c0020000000
021593ff8fff0002
02f8e00040028013
02f273ffcffcc000
020000003fff8006
02e94c0040000013
0204f400b000400a
02059bffeffe8008
02f70000affefff9
02ff13ffc0027ff8
020877ffcfff7ffa
0214740020010009
020a840030000000
020278002001fffb
020f6c0000014000
02036bfff0023ff9
0200000000003fff
02158ffe40000008
020a9c001fff0001
020890006fff8000
021277ffb0000002
02fccc0000007ffa
021723ffcfff4000
02e943ff3ffe8000
0212efff90000006
020354002000bffa
02f8ac005ffe7fff
024e20000ffe0000
020ef00090004006
020490000ffc0001
0200640000000001
02ff800000000000
0212a7ffeffffffd
0212cc0000010005
02fcc3ffbffcbffc
020157ffdffeffff
02faac0000003ffd
02eb80000fff4017
02f907fff0004004
02fff40000004000
02f4a0000ffb4000
020913ffd0000005
020524000004fffd
02faa3ffb0000002
020753fffffdfffd
02f8900000034000
02ff3bfe0fff4008
02f51c005fff4000
02079400c0000007
020d6bfff000bff9
02f564008fff7fe8
02fce3ff6000400a
02ee7ffff0014000
02eaa7ffeffa4004
02055fff4fffbfff
02ff20006000c000
02fc6fff4fff3ffe
02ec78004000000c
02f6e0008ffdc000
0213200000007ffa
02ef84001000c000
02108bff50003ffa
0208cbff80000002
02166fffbfff8000
020e6bffffff0001
02fccbff4000bfeb
02fff7ff1ffffffb
02e8c3ffbfff3fef
027fffff20003ff8
0216f40030038001
02e0c3ffaff93ffd
02ef380070038000
02ee90002fffc00d
02fecbffdfffc00e
0216dc0080003ffc
02eec3ffb0000007
020b78002000c000
02fd800000003fe6
02eeb7fe1000ffef
02fff7ff90000000
0212600130003ff8
02fd53ffd0000009
0214680060007fff
02e9200040000000
020984000ffe8000
02fea001e0008000
020da00080003ffb
020a600000007fff
02149c0020003ffa
02f1340000014003
02e988008ffffffe
020b38001ffe7ffa
0216d00090067ffb
02150bfff001c000
02f4800070000004
02fd4c0110000000
02fb780000003ffe
02eb3bffefff7ff9
0214b7ffffffffff
028003ffeffec000
02018c000fff0002
02ecb3fff000bffc
02e86800c001400a
0205380010008000
02f2fffff000bff8
02f2b4000002bfe7
020b9c0030000000
020ab0000002bff8
0202700050003ff6
027fffff4ffe0000
02012c007000bffc
02077bfff0017ffe
020274000002400a
02f083fff0000004
02f6a3fff0003ffd
06154bffdffec00d
0800ac000ffdc000
00fd9c000008401a
000190000ffcffed
000d180050003ff0
00e977ffa0050000
00ff0000b0003fff
00f86c019001bff5
00f4fc008000000e
00ecd3ff2ff7c000
00e8a001e0000002
000b0401c000bfe5
000267fd6ffb7ffc
00fd440000000009
000350000000bfd7
0000c7ff5006ffde
000b8c015fff4000
000ae00000000024
001727ffeffb3ffb
00ef8800c009fffa
00fff7fffff07fc9
0011040000000003
0012cffda0093fea
00059ffe00028000
00f36c000007fff0
00ef640000040015
00111402d00fffe7
00057400afff7fc1
000ac0000003ffc8
00054802f008bfff
00ed6bff6001000c
00e0c000100bbfed
000ee7fd8005c000
00f553fee000ffec
00e877ff60018000
000870021ffe0000
000d87ff90000005
00eeec00000d401a
00088c012ffd4001
00f4c00080000000
00ec97fed000000b
00ecebfff0000000
00f4d7fee0007ff0
0014bfff50023ffe
00175bffdffefff2
00f598010000c000
0011700070144000
000cc0018ff73fe7
00fe94000fff7ffb
00032c000ffc8004
00febbff9ff87ff9
00f3400240013fe0
00fd3c00b0003ff9
00eaf3ffe0094000
001113ff80003fe3
00f71bffcffe3ffb
00e8cc0000013ffd
000290014009c008
001573ff8ffec011
0015a3ff4000c008
00fd4c00afff7ff5
000e90009000c00d
00009c000003fff3
00128801dff48000
000d48004ffdfff1
00eaf802affabff8
00fb13fe50000028
000334003ffbbff8
00f89c0040040000
00fd78000ff2c016
000110007ffd8000
007ffffe3fff0000
00169c003ffdc000
00f0b0000ffdbfec
0012b7fc40000000
000547fe5000000d
00f89001a0000000
00f6f3fee0007ffd
00f6f400e000c007
0009a0000ff87ff3
000733ffdffebfe7
00fb9c0000043fff
0006a801dff9c000
00f8bc000001bff3
00137c040ffafff5
00fcafffefff4006
00fd480000003ffc
00fe97ff60008016
00f54c007ffd8006
00f3a00000000002
00047bfe40003fd2
00034c015ffe4015
00b1e3fefffe0020
00eb2bff2ffa7ff5
00fcb7ffefee7fec
00f49fff3000ffeb
000173ffb0003fd5
00f0cfff2ff64000
00037bffb000c013
00032c011004001a
00ed100160003fef
00129c0010000000
00eb20004ffe3fe8
001677fff0003fc7
00126c00000fc01d
0015180000040000
000970008005401b
008003fff0003ffe
0014a3ff20028000
00eaefff80000013
00fd27fffffcc016
00f767fc00000000
0006bbff60003ff2
00f8fbff9ffb7fed
008000010ff97ffc
00f987ff400fbff9
00fd9c003fff0005
00fef40000000000
00f4ebff7fffc000
00e8a7ffeffe4000
00ef9c00a0003ff6
00157c0020000000
00f8afff30023fbf
00053fff0ffe3fdf
00f06bfe80000000
0011a0000ffe8007
0007000110034000
000e7ffeffffbfd2
00f90c0310000000
001714034ffa0001
0016f3fff0004000
00e0c3fe9fffc008
001503fee0014000
00f17800d0000000
00136ffcd0020007
00fd680000000009
00f72000c005fff3
0000c7ff5ff9c00b
00fb7ffe4006c00c
0007000130004000
0004bc0010000000
00168bfd80010000
000ecbfee004bfdd
00f0b003d0097ffa
000a940140000000
00b1e00000060039
00f0cc022fff7ff7
00fb600120007fee
00eb200000000003
00f8b0000ff7400e
00fd88000ff7bfbe
0010a0007ffd4000
00eaf3fd2ffb8006
00f91c0000004000
00e948020ffec000
00fca0025ffac000
0002f801c004fffd
000b74000ffa4000
00051400d001ffe0
00f0affd30010021
0006e0005000bfe4
000d380000003fde
00ff2c000fffc000
000f2fff7fffc000
00f2bfff30003fe5
00feffff800c000c
0014a7fd70000023
00048ffd9ffeffdb
00f518000ffc0000
000a9000c000000e
00f6f7ffdfff4018
00f178018ffcc000
00fab3fed0010006
0010880010000000
000917ffe00c8000
00fca001d0003ff4
00f08801c0000000
00fa7c013ffe3ff6
00ee8c000000bff0
00ed5fff80004000
0002cfffbffd8000
00e0c3ffc0068000
00fa83ff2ffc8000
00127c001004bfed
000f3c0100000000
000f84000006c01d
00e89c02aff97fee
00fac00070030000
001353fc1005bff0
001557fffff80014
00f6bc00dff0401a
000ed80000000003
04f0880000043fe6
0bead00000000000
037fffffe0000008
03f2780000000006
0316b80000007ff2
03eb03ff50000000
03f2fffe90000003
0303880010003ffe
030700002fffc015
03ef3c000000000c
03036c0000000000
03f1000000000000
03f9840090003ff5
0314980020010004
03b1e0003000c002
03f527fff0000000
0309180000000000
030ebc000ffe0000
03046bffc0000003
030a84002ffebff6
03fec40000003ffb
031704000000bff9
0306bc0000000004
03f4ac0000000004
030a8fffe0003fff
03f90400f0000000
03ff63ffa003fffa
03fae40080000000
03fd4fffdfff4008
0310d40000000007
030d44000fffc000
03ed37ff20000000
030d27fed0000000
0304d40000000000
031538000ffd0004
03f2ac000ffcc000
030b30000fff7ffc
03ecc40000000000
03ef5400dfff8000
031753ffe0028000
0316a7ff80003ffe
03fc840020003ffa
03f69fff8ffec000
03ff6800c0000000
03eafbfff0000000
030700000fff4000
030ea7ff6ffcc00f
03170c004fff4005
03f6d7ffe0000000
030ed0000fffffff
037fffff90000002
03eee00000000000
03fb440000000000
0307880000000001
03033c0060000000
03f130000fff7fff
0306800000003ffa
03f4e40000017ffe
030c780000003ff1
03ee880000000000
03090fffd0003ffe
03f760001ffcc000
0313a00000000002
0310d0000ffd8009
07e8fc0000000001
