08ed93fb9fd9bfdb
00f574000011bfc8
00fff7ffeff6006c
00ef53ffbfff4004
00f993fe1026fff6
00fa8c036001c000
00f893f9f000bfe5
001f43fe000a8011
000ab3fad0067ff7
00007800b0003fef
00e9680220003ff3
00f128017ff6c015
00ecd3fec0108001
000468000ffbc038
008003ff6fe14000
00e8d00010010038
00e998000001c005
000eeffbdfffffe4
0007300000000002
0002e80010000067
00f53c09b0000000
00171c0000007ff5
00036802e001800f
00fcf40000003fed
00f95bff2ff18000
000ee40130118000
00f888003005bfe7
00b1e3ffc0000000
00f0ec000ffcbfef
00fd2ffdcffcfffe
00fd54010fe9bffa
000b84000ffe0000
00fd0800e0003fe1
00f798045ff90025
0002a80000000000
001733fd80053fdf
0000e4013001ffda
0009680210023ff9
000b97fd7ff87fe4
00e973f91fffc000
00ef8bfa40000024
0012ebffd00b7ffd
00eb1401dfe7fff8
0004e40000003fb3
001723fc7ffd3fe0
00fcc40000000043
00ea78000ff1402e
00fba00200003f99
00053bfe60003ff3
00f2a7ff1fef003b
00056006dff64000
00e8940020094007
00f968000fffffe3
00fb980000178049
00eb080000003fe2
00f0c8022fea7fbf
000d9c010011800e
00f2cc000ff48000
000064000ffb4006
00f1980560000000
00ff28000fdf7fe6
00f74c000000c000
0013600df0120017
007ffc0000003fcc
0012600080003feb
00ef0802fff3c000
00f4dffcb0058011
000f60000004801e
00f077fe7ffcbfd7
00fff402f01fc000
00fc6007b0040004
00fd98058ff9ffe2
00f2dc000000c000
00f9200b3005c08c
000357f95ffd4037
000c78000ffc4001
0016bc05cff63ff8
00000000e0000000
00ff47febff8c02c
00f2f0008fff002b
00046ffa90014000
00fee80070058000
00f9700000003ffa
00fb680a50127fc5
00078802effd0000
00f0a00270070000
007ffc06affe002c
00fc9bfc1ff4ffe7
000003fdcff0800d
00fd5c018003bff1
00fd48020fde3fef
00f544000ffc7fc2
001167ff00003fe9
00f297ffffea4000
00ef600140007fd7
001733fd9fea3ff8
000adbfe80014016
00f944000fe8c083
0006cbfd80003ffd
00157001d0000000
00f7980190050000
00ef980150007fed
00febc000fe78000
00f7040020178055
0008b8034005404e
000d2bfcbfff0008
00008bffd00e8000
000ec4000fd78002
00f0fffb6ff7bff0
00073800000b4000
00f54408ffeebff2
000eb8000ff34000
00f27bfbe0060000
004e2000000dbfbb
00f963fdf00aff32
00ece3ff8ff64000
000b680350003fbb
00f8effbbff9ffdb
00075c0000054001
000af3fdf0003fa4
00149400000fbfc1
0009000110000000
00054403b00c4000
00f098010007bfe3
00f3a00c00000000
00f18c000008c037
00f358004000002d
00e863fe8ffe3fd0
000d84009ff44008
00f68c01e0003fa0
000cec01c004c059
00074bff7ff7ffb0
00f2c0000002bfd9
00051fffb0003fe5
00f368025fe8fffe
00ef13f8dff3bffa
000000017ff6bfc0
00800000b0000000
0005a0000ff2ffdc
00eb94022ff90010
00eb440000003ff7
00ee8000501f0000
00009ffeafefc000
007ffc0420103fd5
00ee7c0000004000
00e9640620024000
00147c000003bffb
000573fabff98000
00093c000fe77fc2
0009140000000000
004e200000058000
000374000ffc3ff8
00f1880260000000
000507fa500e4000
001104003ffcc017
000670000ffd4000
00f7740000018038
00000ffe50008000
00ff0401e0023ff7
00ecaff98ffeffbe
00fe67fc1ff2fff3
0006dc020fff0000
00fea7f6effe0000
00130c05f000002a
000b27ffd0000040
001337fb20003fc6
001368000ffd404e
00fce7ff20007fe6
000b0c00a0073fa9
00e9680000030000
00f91bfb90003fe9
000a6801aff8c01b
001297fe2008802b
00152fff8ffebff1
0004d40640003ffc
00ef0bfcafaf4051
00e868023fff4000
00e8a7ffc00c7fe7
00eab8000ffc4000
00fd30000ffd400e
0010b00200000000
00128001a01e3fea
0000000000028048
000d6800000a0006
000388024fe33fff
00f90fffdffd8002
0012840000000038
00feec0160104000
007ffc016feafff5
0014c804bfff0000
0010e80000000010
00ef8fffe01a4006
00f0a3fbbffb8000
0003a0000000000a
00097bff9ff9c00a
00000c0000003fda
004e2001dfefc000
000a60000feb4000
00f748000ff97fcf
00f4c7ff3fea4000
00168bfc00000000
00f6d40000003fce
00e8840040084017
00071ff89ff0800b
00059bff20007fce
00f33801d002c00c
00ecb0025ffe7fe7
00fa700530003ffb
007ffc000000002c
00fb640000003ff0
00fe780b40084000
00fff4000004c000
0002fc000004bfb1
0016abfb90004000
00febbfdf0000021
00f8a80020003fea
00f727fef01d8013
0010b3fbc0000001
000e840190003ffc
00e9040000134000
00fb440000230000
000e8c000ffe005b
00ef3800e0003f88
00e9600470108000
000593fd7ff80048
00eb8c0090033fef
00036c0000000017
0012c3ffe005bff7
00fe93fe0012bfdc
00f797fdcff78000
000d200000083ff0
000ce000dfff0000
00fd27fedffb3ffb
0004e7ff2fe90000
00f108000001ffea
00f6dff3a015bfad
00f52c0000000000
00ed100000000000
0008a80110000088
00008fffc0183fc7
000cb4000000000e
0014bfff2ffb404c
0004a3ff8013ffc6
00169801bff84000
00fc63ff4ff13fd4
00f487ff00010000
0010bc0000000000
00f08001f000001b
0008700000003fda
00f12c000ffb0008
00e8cffebff6803c
00f8c800001e7fd8
00f97800c0003fe7
00ecec03c005bfdd
00f56400f014bff3
04ed9000a000001b
08fd6ffc3ff0ff9f
0014c80100000003
000b0ff690000010
001767fff00d8000
004e20011ff14028
00eb48000ffe0000
00eca80370030019
000d0fff80000003
00fd6002dffe3fd2
00f4b00000077fd8
00fa800000000001
00e0c3ff6ff64000
00fd0403affe0037
0002e00480030028
000327fae0003ff9
0017200000003fd5
00e86003c00d3ffc
0006b8074018c000
00fe780000208050
00f9100000008000
00ef1c01b0000000
00fb6c0000087fe2
00000c0140000000
00eaa8000fe8bfd5
0013080070000006
00032c00000fffe0
00f947fc90014000
00f063ffb013400d
0008e00000000002
00eeac04eff88002
00f17ffd20040064
001090032ffd4057
00fff7fe5ff3bfcb
000d53ff90000000
00eeb0021001bfdc
00ee93fa6ff64083
00f56ffe8009fff5
00f0bc000005ffec
000563ffdfff0065
00eee8012ff40006
00fe7ff7400b003b
0012c8000ffe8037
001337fc30003ff8
00e8d7ffb000000a
00139808300bbfd5
00f903fb2ff80004
001684000ffa7fd5
000074042000001e
00151403b014000a
00f317fbaff1ffea
00055bfcefef0011
00f928039ff6c025
00f933ff5ffcfff4
00ef5bfc50010015
00f078060ff80000
0010f8000ffe4000
0016b3ffcff47ff4
0002dc0140003ffe
0008f4000ffb4000
00071fff8001ff24
00ed4400800b0002
00eee80100000047
00f88bff30000059
00ff7fff6005bfd7
0010d8000ffac000
0005080050058042
00e0c0007ff0fff7
00092bffe00a3fec
00119c0000000000
00f47800000fc046
00172c090001c011
0000dbfd2fe2c000
001553ffeffc0015
00f2e3f8d0000000
00f2d401f00e3fe6
000714000011ff8a
00f0d7fdf002c035
000ce00030000000
00036c0100018000
001488000ff3004f
00ea9c00a0003fd4
00f2800000138000
008003fee0037fe8
000880000ffd4000
000af7ff60000067
000d1bfe5ffc3fde
000470014feec020
00072bff60037f8b
0014ec000ffcc013
0000cbfed00b3feb
000514066fff3fa3
00fe880000003ff6
00e0c3fee0004012
00e0c00a1ffc4000
00fec7fe9ff67fb8
0007a3ff9ffb000b
00fae0009ffd3fc5
00f2c00000003fe2
0002b809a0044000
0004bc000ffb4000
00f39000000a8036
004e2000f0003fcc
00ecbffe6fed0000
00f184000012bff7
000a7c000ffdbfd1
0000c400000a0000
001517f41001ffce
008007ff4fdc3fea
00e99c01e000002c
0006c3fe80158013
00fcb40000000000
000d87f9e000000b
00ed3c0000003ff6
00f31c00c0080000
0004f00000018000
000898000014c000
00135fff70000000
000f08000ff74005
00fce400001affdb
0003a3fe600f8017
00f36800c0010000
0008e800e00b8000
00eb980000003e9c
00fd87f7dffe4000
00093ffee0003ffb
00012bf560000011
00e99ffb2fdd0002
00fc68000ff5c000
004e23fd20080000
00f958000ff73fe2
000e9bff00028000
00ef440450003ffd
000000027fefc000
000733fd1fe7fffd
0007800000003fd4
00f750000ff6002a
0016ac02e0000000
00133bff9ffe806d
0004e80000000022
001333fdf0004000
00173bffbffd8000
0003480000048060
00037ff96000001e
000cd801800cfff6
0008d40210024004
001378000ffcc02c
000f88017000ffbc
00110004cfff4009
007fffff5fd2bf97
00f55406401a8000
0016e803d001802e
00033401f00f0027
00f73ffd6ffeffc6
00038c0160003ff9
000aa7fd1003ffdc
00118c000ffc8000
00eca00000000000
0014fffe6ffd7ffa
00fea3fff0058000
00f30800affb7ff6
0012effe50064000
00f16ffe400000d6
00e98ffd5018c000
00031ffe30000011
0007840000100000
00079c0030003fd8
000003ff6fec40ab
0006efffc0003fe3
00ec7bfb0000ffef
00ef280000000000
000d4bfc30007ffc
00ee800000003fa3
00f0fbfe80008000
0010cbfdf01e3ff6
000b9404bfeb7feb
00f06001f01640a9
00ff7bfdfffe0000
000d54009006fff9
00eed00090000000
000f7c006ffe000b
00fe6800bfddc000
00073c000ffa8000
00053c033000000f
00177805e0000057
000f0fffb000001a
0014940000040000
00f8900490003fdb
0001800370000000
00f357ffc0000000
000073ff4005c000
00f8d0052fed7fe0
0012fc0000000000
00000c08300a0006
00128c0780000000
000abc00affebfc8
000b03ffbff93f89
00f66c0210037fd5
000d5bff7000001a
000730000ff64000
000e9803cffefff4
000f7800bffa0003
00ed38013000002d
0000f40000170000
00fca00000134024
0011100080003fff
00f598000ff0ff4d
000f5ffa20154037
00e9700190000004
001388000fe83fc9
00f927fe5feb0005
00f13c044fff807e
00fca80380207fcb
000f0ffceff88011
00f0ac0000000015
00ed23fe90000000
0012bc0000003f4d
00000c011000004d
00e0c0000fee8025
00fd84092feeffee
000770002ffe3ffd
00019c00cfedbfdc
000c780030037fff
00fce400dfe7fff6
00fd0400efff7ffb
0014d00070024006
00f69c006ff58000
000b93fb00000000
00f2dffcb012c054
00faa00000000000
00e9180980083fb1
00087c00403abfdb
00e99800000e7ff9
00fd54012002800b
00fcd00000003ff7
000b38009004ffd7
00ecac005ff58000
000a9bffb0000000
00fb83fdc0000022
00f0cfff40004000
000e9803d0013fcb
0017740430000000
000e6bff3ff7003e
00f0d407e0028000
00f867fd20003fd6
0000fbff9ffcbffa
000b4c0000020029
00f324014010ffff
000870000fda8000
0008c805f00ec000
00016403000bffa2
00126401d0003fd2
000ec0000ff7c00c
000ebc0000030016
000d8c0000000027
00f98c000008ffc4
04eed3f9f009c000
0906b00870118029
01f357fee0000000
0109700000034002
01f54c0a6ff9c04c
0104f404efd10008
01eb08000ffdbffd
01f1640000003ff2
01fe9bfe60003f4b
01fd540000000000
010a8800800a0053
01f2b4000fe6c015
0101a008a0000000
0100fc00000fffca
0100e8013fff8014
011677ff3001c043
01026c0620000022
0108ac00cffcc000
01f91c000ff98000
01ed3c0090003fc6
017fffffb02bc000
01f3540000060000
01f694000ff6ffdc
01e0c0000fffbfe3
01f938000fffffbc
0100d40000188000
0103680560000022
01e9280000078000
01f77bff5ffa4012
01087ffed0003fe2
01f8c4014003401c
01800000000600ee
01166c04aff87ff1
010f3bf9100f8005
01fd54004000000e
010140000ff57ffa
01fcf40170000000
01eb4803e0003faf
0100abf6fff37fc5
01ef20005ff0c00a
010000004ff2bfe3
01faa8047ff3c005
010f34000ff6401a
01fff40000000000
01eca40000033fe2
011063fda0000000
01ecac00f002bffa
010f43fd1ffa3fdb
0100f002c0094000
01eee3ff80000000
0105780060054000
0110f7f9e00d4000
010cfffe6009bffa
01ea98043000c035
01ed6801d0000000
01eaf3ff3ff78021
0112c409400c8002
01e8e0015028c00e
010aa4031ff48000
01f8a00000000080
0112680050000026
01017803bffdc000
01f4680000000029
01108802cff37fd1
01158c0a0fff0000
01fca801c01bfff8
0111600000083fc0
0107580000000000
01fb4800cff3000d
0111680040003f92
01111bfb3004004a
01fcdffdc001c000
01ff3c0050068069
014e23fe40158001
01f6e3ff0ff93f91
0109240300027ff5
01fca40640000047
01ed4c00b0000000
010cd40000003fc8
0106840000000000
01f28c0000000000
01ff6bfdffff3fef
0107540170000000
01f8f7fa90040000
01e99ffe6002ffa6
011084000ffcc02b
01f92ffea000003b
01eaec0000017ff2
0102780000000000
01f8a7feeffdc00b
01f158000ffa7ff6
01073800000000a2
01fee80000164008
0112d3fbe003c000
01fc7c001002406c
01ec70023ffcffd8
01f6c3fd4ff4c010
01f7200030003fec
01f9500330003feb
017ffc000014c02e
0106ec0340053fc2
01fd77fe8013c001
01e8d402cff98014
01106c0410003ff7
010cf3ff00038000
01ee840000000000
01156803dff73ff2
0100d0045ffd8030
01170bfd400a0036
010a60049ffcffe0
0104b7ff20003fa6
01130001d0003ffc
01012c0000000000
010a98060fff409a
0114fc018ffe3fef
01166ffd30000000
01ea6ffd80134002
0100fc0000250012
01fc6ff960000009
01f35000501cc000
010333fc90000000
01f3300050003fd0
011357ff7006bf67
0102e80000043fb5
01f0a7ff60000000
01169fff5000bffd
01f35004e0000020
01038400000b7f51
050b5802c0003feb
0a1787ff2fecff73
0200d80060100000
020880000fffbff1
0212cc000fee400b
02fba001d004400d
020003fed0050029
021747fdf00d3fe8
021574000003800e
02e987fff0000000
021594000ffb3fde
02ec9ffe00000087
020474005ffb4000
02eecc0570000000
02f710000ff10000
02006c0000000000
02f70fff6ffe801f
02ff840020114015
02ea7ffcf0000000
02ff23fbe0000000
020f7c0070003fba
02e897fd40000000
02f154000fed0006
0212800000003ff7
020d67fdbfff807c
020b47fd400a0000
021f40030fecbfb5
02ece80000000000
02f177fb8fed8000
02e8f8000006000c
02086407f0000005
02016bf8c01e0010
0204bc0000010000
02fc84000009ffea
0214c3ff0ffd4000
02e8b8007fffbfca
02e0c00000003fe4
0206e00b9ffec000
028000010ffd8005
0212e80000000000
021583fe7000000b
021778098ff9c000
02fc7bff5ff0c010
02f0d4033ff54001
02e89bfc9000fff4
020350000ffc4017
020a600000097f65
02eed80000007fe7
02eb58016ffa003c
02ea9003c0003fa0
02fee400e0000000
02fc7c0000003ff5
021567ff70000026
02ecc80000003ff8
020c6c063001c014
02eeac0060003fbb
020177fd8fffc000
0203340010000000
02e0c0015000fffa
0212b0058008ffee
0202e0000ff84000
02f3a00140000000
02ef8c03300a0037
02046bfff0140001
02136c0000004000
02e8840150000003
0204c00000000001
02fcc800000ac000
02f713fe80003f51
02f7a3fe00003ff1
02fc97fd30000000
02167fff5ff7409a
020003fe900fbfed
0202fffad0000000
0216b80180003f94
0200880370003ff3
02fce4005fff4000
02f71401f0000005
02fe9400bffd0045
02f2d40000003ff7
0280000000003fca
02066c000009c026
02fcac0000003f70
0207940000010016
021173fe9fecfffe
020480000fffc00e
02e88000a0060032
02090800001e8000
021154000006c005
02fff7ffbff1c000
02f4b40000014000
02fb4ffe40000000
02f524000ff58000
02112bff8014bfec
0209500020000000
02f70bfd6000c000
0206b002a001ff43
02f723fe20003fe8
02f0f80000150000
020993ffdff1c000
02016ffedffe804c
021f40000ff20042
02e8cffa0ffb402f
02148bff3ffe4000
02fd2ffab0000014
02b1e00390003fd2
02f2d0000ff0c000
020e740140000000
0210c8000fdeffe1
020710002ffb7fae
02f348000ffe005b
0208a00000043fcc
0204a8000ffe7fde
02ece0045003801a
0210b803300f7fee
0210d4000fc4000c
020ed0013ff1ffe5
02ef17fd1ff8ffdf
02ed33fac0003ffe
02eb4c000ffbffff
02f7040000003f71
02e9740000000000
02f9300110100000
02f09fee7ff8c004
020940023ff4bfdf
020cb4000002ffc5
02f50c0000017ff4
02eab0000012c01b
060f90000006bfe3
08e87c06b0214061
00f8bffed0017faa
001468000ff47fd1
00f4740000000055
00fb400000087fe0
0003800000003fb5
000c9802000f0046
00fae80000000000
00f8e8028012c00c
00feb7ffc0000000
00ef13ffb021bfe8
00fed4000ffcffe3
001120000000000a
00f2700260008000
00ed64000002c01d
00f463ffcff78004
00f094008006ffee
00ff140000000087
00087bfff0028000
0016dc0850000000
00ee9c00000b8000
008004000feec01b
0012d001800f3ffe
00f4880000000058
000b900000004002
000003fa20088004
00fc700460003fa4
0006f4000000001e
00156c000ffb4000
007ffffff001801a
00eac7fe10000000
00ecaffdd0007fdb
00eab401affe3ff3
0013a0002ff7001c
0002bffff0000000
0011980000000000
001263fed0000000
00f78c000fea0000
00ed20000fe77fda
001367fd40008034
00126ffedffc4000
00fc74000ff97ff2
00059402c0034028
007ffffd40000011
00f9940000000003
0000b009a000000a
00eeb8010000009e
000a80000fe60000
00e8d80000000014
00149fff6008000e
0014b7fe30000020
00f537f740003fe4
00eed4000ff74000
00f09bff3ff40000
00ecd80170000000
00f0f40bfffd0000
00ee98016ffe0000
00000c0040000000
0004680000000000
00eaf805c00d8000
00f6a3ffd00c3fe7
00800001900a0000
004e23fc60014004
0009540000123ff8
001780027ff00000
00ed8c003ff88021
00ed30002ffd7ffd
00ec6c0000008000
0016900330000000
00fc7fff500abfee
00fd44000002bf45
00f8b8013fd74000
00fb940310000029
00057bf6dffa0009
00f30c01c0080000
0000fbfe20167fe4
000b87fcd010ffc3
004e23ffbfff7ff0
000368000ffc3ff6
00ff8bffa0000000
00eaabfe500b8000
00eacc00000b4006
00073802c0000018
00ead7fb200b3fbe
0080000000010000
00ece7fddff87fe2
00fa63ff60068009
00072ffdbfdec000
000d8000aff18052
00012c000014ffc9
000273ffc012c000
001284000ffc0008
00ecdc044ff6bfd3
00e93ffdd0000009
00111c000006fff4
00eb8c0000000000
001108008ffb3ff9
00ee7c003ff840c9
0015880000000037
00176bff6001bfc5
00f190000fedffee
0010ac000ff3c000
00ec87ffcff8c020
00f307fa60097f7b
00f7440000003fb7
00ed3000a0000000
000938000ff4bfef
0015840550000004
00fcc002c0003f96
007ffc07c005bfdb
001797fed002003a
00ec88036000000f
00f6d80000000000
0008b003cfe7007f
00f78c021ff17ff8
0014c80000000003
007ffff6f0000015
000ec4052fff3ff0
00ff2bffc000000c
00e0c0023ffdbfd6
00f32400001e0000
00f3000030007fdc
000b6fff3feeffb8
0004c4022001fff4
000003ff70000000
00fd07fdb0003fe7
00eac000b0003fdf
0015380190000000
00030002cffc000d
00017bff3004c013
00f4bbfcb008c000
00f8bfff60183fff
00fa93fe001dbfe3
0002cffe201bbff8
00eb1400f007401b
004e23fe8004ffd5
00f4efff90003ffe
00178c000ffec019
0000c40320000000
00f11c0160003ffa
00f0dc04d002bfac
0006ebffeffcffe6
00ed7800000fc025
00018004b00a0013
00f6cc003004c000
000560058ff94009
00f56c0270000012
00f1480000107ffe
00fff7ffeff90015
00ec640000083ff1
00f927fd50003ffa
000378012ff88000
0008dc0000003fef
000b84029ffb0037
0014a0005ff30000
00fedbfdbff9bfe6
00ed0c068fe18018
00154800c008bfaa
00f69bf8afeefff0
00f7080080003f94
000aa4000019c058
0002b000fff80000
00f89ffffffb0075
000003fe0ff50000
00f320000ff4fffb
0013700220000042
00057000000e3fd2
00f7780000000000
00130c00b0018000
00010c000015c013
00f4ac0360093fba
00f8dbfdf000000b
00fc93fc5000003c
00eb080000000023
0010e0020ffec000
00eb74000ff9c001
00f38002a01b4000
0013500000104013
000b940000030000
00eb3c0000000000
00147800e0064000
0012740000003fef
00151ff8ffff800b
000357fba0128011
00117bfecfff4003
00ea840000000038
00fb2bfef0037ff2
000b40000ffcc000
000d1bff0ffe4019
0013a001e012c000
00179bff10004000
000d64000ffec019
00fed800000d800d
000d7ffd8ffd7fc9
0010680030000069
001108058007bfe5
00f120000004c023
0013580000003fe8
00f6900350034020
0012b7f6fffd4000
0014640000003fdc
00f0880130000000
00eeb3ff9002c000
00f7580210000000
00eb2400dfee7fe3
00fa64090004001b
00093bfed00e8029
00f53c035ffec000
00f9480120004019
0000b800f000c000
000297fea0000024
00178c0190000000
00eb6c0030044000
0016fc0060000004
00f4ac000ff7005b
0008e40000000000
00178c00000cbff3
001157ff40000000
00e94bffc000c000
00eaa80000003ffc
00eb6c0000003f9a
00000ff64ffdc000
00018800000b0015
000497fd0004bff6
00f6f00030000000
00fb4bfef000002f
00f7a0000ff50005
00e92c000fd17ffe
0002f3fb60000044
0016effdbff30000
00eb6bfceff9400e
00f0fc0000014000
0016e8023ffa3ffd
00feec00a0000028
00f5a3feb0000000
00fd080000064039
00f4f004a0060000
00ea9fff30000000
00f1000000000000
007ffffa1002800a
000d24006ffd3fb6
00ef48035ffe0003
00136ffc8008ffed
00ec94000ff67fe9
00012c000ffc3f90
00fae801bffd7ff9
00f563fec0003fb8
008000000022bff6
00f28c001ff8c000
00094c0000003fcb
00e95ffcf0003ff9
004e20014ff28000
0007080000000034
00f358007014000b
000360000ff80000
0400f0058000c000
091093f75fee7fd8
010000000003c000
010aa8000004c025
01f2fc03b0000000
0114fffe20088000
01f6c402c0048026
01f95bfb9ff9c000
01037bff10008004
010370000002ffe4
01076c000000004f
01ff53fd90003ffc
010707ff60033fd0
014e200000028000
010093fe30020031
01f16c000ff63ffc
01f174000001405c
01ed7bff7000005f
01f54ff8f004c05d
01054c000fddc000
0110f7f31ffdc033
01eb640000140052
0106b8000ffc4000
01e997fe50067f95
011353ffe000002e
01158ff87fef000b
01fb13fe0fec4000
0101a000300abfd7
010cec021ffb8064
0108b7fdb0000000
010eb0035002c008
01ecd00000003fdd
010b50000001001e
01f50bfeb00b7ffd
010f100100108000
01fff4000ff63fea
014e23fe80000000
0100bc0050000000
01eb940000003ff0
01ef63fd00004000
01800002d0000000
010f5bfed0000000
01fb1fff3fddbfbe
010064000fe5fff5
010d68001ff84000
01ee63f90000c00c
0108bfff2feebf76
0114d3fb2ff88018
010d100000133ff1
010ca3fdf0000000
01fb0c0060073ff6
01f293fe50000029
01f8ebfb3ffd4012
01f9a3fe00074000
010d880280030000
01f73c000009c002
01f2c802ffffffae
01fce400f0063fd7
01fa8ffe9000005e
01f943f8c003ffe6
01eeaffcbff20000
01fce40000057fe9
01066ffdc0003fde
01113c0000000000
010d7404f02ec000
0100d40580003ff0
01f380000007c00b
01009c00001a0038
010673fe4fffbfaf
010d64064fed8004
01fcac0000128000
0105840000057fb2
01f59c000ffd8030
01fd98004ffd0000
01ed54000fff0000
010d54030ff04000
01000c000002bffb
01f0a40080000000
01089c0000000000
011078000037c000
0100f8001fe14035
0102dff9d00a3fee
01eceffc4ff9c000
01fe7bff00074000
01178800eff2402a
01f540000ff8bf04
01f8dbfd60178055
010793fec005ffc0
01fe8c029003fffe
010b73fdb000bfd5
01fc8bff8000bfdd
010d540320080000
01f9a0000009ffe7
0110a7f3d000001d
0100000000040000
01ef80003ffbbfde
01fb940000003ff9
01f737fe6fecbfff
0106effedff18000
01f7780000093fd0
01f2bc078ffec052
01000ffce00e7fff
010ca7fedffbc009
01f4bc0000020000
01eac40000000053
010f380000034000
01f6e7fa20000000
01f8fc006001c024
01fd7bfdaffcbfa3
01000000000fc010
01800000001d8000
01ecbfffb00f7fea
0100bfff7003ffe5
01ff93fe300a0007
01178001dff9ff77
010730000fef4000
01f91c07600b3ff9
010cb3fb2006fff2
01fb33f990000016
01f54bfd80028000
01eb7c00a0123ff4
01f2fc01d0003ffa
01f79ffb70003ff2
0106c80100000000
01fca80000000014
010b83fdcfff8000
01fff405a0000096
01127ff830000000
050b53ff30000010
0a7ffff64018bf6a
02fae3fb9ff47f82
020330000fff8000
020d28000000002b
02fe84000ffd002b
02fd680000003fea
0200fbff30077fd7
02f2b4074000000c
02126c0020003ffc
02fd40000004c06f
02eb4c04e0000004
02ef73fdd0003ffe
02f16ffb20000000
021537fdcff50000
02eb000000003fea
021078000fff0036
02fec3fb4000ff9a
028000000ff74004
0200000000003ff6
02000ffd70000005
02f0f4000ffcbfce
02fcb80080003f9c
02ecb4043fff8000
02f8600290003fb1
0205300240000001
02fc83ff50184000
02fb80000ffafff1
02117bfce0000000
02ee700000148000
02f078000004c01f
02e8cbffffff4000
02f73000f0064000
02f7980340094000
02f6f400000e8000
0202bc007001bfd4
020590000007c000
02ef1c000008c023
021353ff80000000
020103ff10000023
02fc67fd10000010
02fa8bffd0000000
02f8b0024ff94014
021773ffbffb001b
02e88401effdc000
02f8d800e0000010
0200cc000009fff5
02f960000ffc3ffc
02f6d3ffe002bff2
0209440000003fe0
0214f8000012c00a
02f8c0016ffac000
02ff3bff200d8000
020b7800400a8030
020ee800b001005f
02e0c3fdb00a3fe7
02eab002efff4000
0214e3feb0003ff9
02137005600f400b
02f4800000033fef
0210e0000001ffe8
020707ff70148000
02fd940000068026
02fd2406f0008034
02eaf401e0014000
020e900000003fed
02069ff7d009c033
02e8fbfd3025c025
02eaa40000000000
020377fe2000003c
02f53002900b7ff1
0204ac0b9005bffa
0204c801b0003fe9
02ed8403f0003fb0
020ec3fccff77fce
02b1e0028ff9c00a
020d38000000802e
02073001b00b3ff2
02fcd00420030010
02f17c000ff07fcb
020663fec0118038
0280040000003fcf
02eabbff5ff2bfe3
020084001ffa7f62
02f73c0000000012
0202e7fd8ff7403d
02ef07ff3fffbfd4
02000c000000802d
020380008006c016
02f9440430000002
0216a8000000c01e
020993fecffe4000
02e9000380003f9b
020f6ffb20000015
024e23fb2000000f
02fcc4020ff83fa3
02009bfe9008ffa2
02135c000ffd8019
0280000570010008
020118049fc64000
02f56ffc80000000
02eaf800001a7ffa
020000000fe5bff0
02f2a801600140b5
02f943fda007800f
0202a7fb60000000
02e970000ffec017
02e973faffec802f
02fed0044feeffd8
020c84043ffc3fd0
021173fb70120075
02151ffeb0003fdd
020c78009ffc0000
02153002fffd0016
02057ffd700ac005
02fd7400c0000000
021280000fd0004c
02f193fa0ff74056
0215200120003ffc
02076bfec0003fd5
02028ffebfffc011
02f89bfb90003ff0
02ea8bff3fe14000
02154800f00b001b
02f8800000080000
0215280000003ff6
02f487fb10020000
02ed0fffbffec000
060ae7ffdfec8029
08fc63f79019002f
00054bfebff73fd2
00016c0000003f80
001534000006ffee
00ecd004b002c02f
00fb84000ff74000
00ecf80000003fed
00ef6c0420003fde
00ed540000003fff
000eb401a0000000
000c7000c00a7fe1
000f180000068000
00f9880000047ff6
000aafff5fff3f9a
000c74000ffd803a
000d57ff2010002b
00f4cc0040000054
00faebfdefe3801d
00f0dfffaff78032
0000b40000000000
00ef13ffdfff8000
00e87c0000000031
00f067fc0ffafff9
000487ffb00b003d
0002e80190024000
00fe68000ff97fac
00f367fbe0098000
000f13ff9fefc012
0014b8057fd03fd9
00f553ffeffe4000
00118000000bbff7
0002900010003fbe
001387fe900000ba
00f2f40010010000
00fefffd30003fb5
00f69c0000078000
000363fee0003fff
00133c04300ec012
00116801dffb4000
00ff24017004bffc
00f7140000003fcd
0001040000348000
0005080000000000
00068c006fee3fc1
00f06c0040000027
001517ff4fff0015
00fb83ffafd43fad
00f748001004bff0
00011c000000bfdb
0010dc0000003f45
000773ffc0000000
000c9bffb0028015
00fd47f71ff50000
00f190037016000c
00057c08e0160000
000ef001c0047fee
00f19c03c0003fe4
00f3580000003ffc
00ea9c0000003fa3
001757ff0ffcbfd7
00114bfc70000000
00eb80000ffa0000
0002c7fff0000033
00fff4000007ffda
00fd73fbeffdc027
00f9440000023fba
00f12bffc0043f04
00fb0ff700003fff
00138fffb0057fe2
0010e3f730003ff5
00eef3ff80017f54
001303ffc0003fea
000ad7ffbff2c000
00f557f9fffe800c
0010f4008005c00e
00e93c00dff80000
00fff408bfda4000
00ee8fff0ff48000
00e8d3ffe0000000
000b7800100000a7
000538000016c017
000cd00000000000
0012fff6e0074013
00fff4000fedffe1
000d40027fe6ffc9
00fe9805ffcfbffc
00f06bff20000047
000afc01cfeebfe4
000a9bf9a0028011
007fffffc000000e
00f6f403a0000008
00ef3000d0197f83
00008c07f0000000
00f4d7fe500f805b
00054c004009bfc8
00ea60000006c000
00fb7c0100003fb9
0003340000000000
000eb8000000ffed
00fd1ff140003f71
0002bbfe70000041
00fefc012005c000
0006740070003fc2
001f400000000000
00fe74006000bff5
00ecf7fb10000000
00f69c0050003fac
001557ffe0000000
0012abfa1000bfd4
000b2fffd0000000
000a6c026feb4015
00ead7fffff4c063
000d48000002bfd5
000460000ffb800c
000134000ffec000
0000e3ff00003ffd
00ec97ff9ffe0007
00078c0080003fe3
000327fcbfea0000
000373fdc0000007
000193fee00dffe8
00f2e0000ff7803f
00fb1bff90000001
0000f4015ff13ffc
001f400000003fbf
00f09ffdfffe7ffe
00174bff3005c03b
000003fc0004c025
0008bbfb0ff53ffa
00150c0090003f57
00fb5c000ffc0002
0012f3ff6004bff9
00f30ffdeffb8000
0006c7ffd0033fc4
0010b8000ffe7fe5
001f4006a0048000
000000000012c000
00ea6ffb400e3fec
00ed07ffe0024025
007ffffd7fec4068
00eaa0032fd74069
008003fff007ffb5
00072ffc3005002d
00054c023ffdc000
0008e40000000016
00128ffc5ffb8012
000b97ffafef800b
00138bfc7ffe8000
00ed6fffafdf0019
00e950010ff60001
001f400000058006
0015180000000036
00000000000dc000
0002dfff10004028
001478000fef7fd0
00fd60033ffd7f2c
00f3580500000000
00ed8c0120000012
004e23fe8feebf8e
00fec00000003fd8
001123ffb0000000
007ffc000ffe4000
00ef380360000034
000b80000006000f
00ff580000003ffc
000b50040ff74000
00ff5801dff20000
00b1e3f6e005c000
0012ac0000000018
00e884017000ffb5
00eeac00700b4020
000b0bfe1ffac061
000110000000c046
0014bfff300000c1
00f6e7fbcffe4000
0006d4062037c000
00f18bf8eff5bfef
001f43ff5fe94027
00f688002ff3ffa8
000198000012ffba
00fb98024ff5c01f
00e860004fdd7fd9
00fcb3fe5ffd8000
00ed640000000006
004e20000fe3bfec
00e8b7fe30020016
000300000ff8fffd
00009c0000000000
0000bbff9ffd4014
00eee40000003fe8
000ec3fae0000000
00138404e0003fc5
00068bff60094000
00ee8800bfeb4000
000f5bfbffefc0e3
000000000fdb7fe2
00f2b3fcf0000028
00ec6800d0000000
00f0680000008023
00ed1c025ff67fb1
000914020ffc400b
000d2bfe3ffec000
001567f290050006
001373fe700300f5
000000004ff83fcd
000728042ffe8000
001747faf0003ff1
00175bfcdffe7fed
00f948002ffd0000
00076bffc0000000
00ed3bfa60008005
00e92004402cc002
0010f805e002402a
00f0c402b0120016
00019000aff34002
0014e00090000000
00f4e80050000012
00f12c02f0003fff
00f2f3fccffd3ff9
00048003effa4035
00f8e40000003fd4
00ec73ff60003fa5
0013300000000026
00feb800fffd8000
000883fcaffd7ff2
00fb44000fe9c000
00f6a3f8b0000000
00eaa3fa9ff48000
000b94000ff67fd8
0005400000034000
0004a40000013fdb
00094c06c0003f92
000eb4000ff7c01f
00fafc0360000000
00f687ffb0043ffa
0012e80000017ff8
000fa00160003ffc
00f34402aff9ffc2
00035bfeeffc3fb6
00046bfe0feaffe1
000558008fea3ff8
0012c3ffc0003ffb
00f773f3dffd0000
00facc00efff0000
0005a002bfecffbf
00fcf402bfec000c
00f59c00bfe4c01c
000cb0009005c02e
00f088026fe87fe6
000ed3f70ff87fac
00e8f7ffcfffc000
000ab00c1000009b
00088bfc4fffc016
00fb67fb1002bffb
00fd9c00000b0003
04ed2400000b0010
09eec7f79feebf94
014e23ff00003f8b
0114cc000ff40000
011373fe7000bfc6
01ed00001000c0ef
01ea74014000003c
010e6bfc50000000
010b4c04dff2c000
010b68006ffdbfd9
01f53c0140064000
01f1500000028000
010890000fe2fff6
010327fd1ffd3f6a
011597ffdfff8000
0104afffefff8000
011330000fff400a
01fb2002201d800b
01eb3fff50003fed
010574000ffe8032
01ea64000ff5402c
01ea7c000ff5c000
010c900590000000
010d6fffa0028000
01f96c0000000049
01f980063006bff2
01f98c065fa1ffd4
010c84047fe7005c
01f51401effffff0
010ad8026003bfd4
01095403400b4003
01f760039ff78071
0100c4000feafffa
01050ffe8004404a
010acfff5ff5c005
011727fdcffeffd8
01f2bc010017ffd5
01f50c00000a001f
010f14024ffd7fd0
01f138007000002d
01ef58000fe3c000
01fb2c00200b0059
01f750000000bffa
01fff4011fe6bfde
01eeb400b0028047
010d38047ffe4000
01f714012fd10000
01eacc000fe24004
0102f7fedfde4005
0112bbfe1ffa8021
01eaf40000000000
01faf405a0003fe5
01f0bc000fe38000
010898000ff87fcf
010ed80000003fdb
010b9bff00000000
0103940000000000
01f8b80000000044
01e933ff3fe900a8
01eb93fe6000005a
010c6801efed8026
01053401b0004000
010550000000bfdd
0110a400f002c008
010d1bfde0000006
01ef5c05b0003fef
0108b7fed036c000
01f2f3fbb0003fcd
01f32c000ffeffb5
01fd2800001e8003
010697fe1ff7403a
01fd50017ff00013
01ee600000003ff7
01f9a00280003ffa
011537fde0200000
01179bfcb0000000
01f2f3fdd0137fe3
01f76ffe80017fab
01f12800dff40000
01f2880000000020
01ff1fffe0033fdf
010663ff30000000
01f13c0730020000
010338006fecbfec
01f2dc0000003fdc
01ea780000000000
01f960000000002a
01f387fea0003f7e
010eb8040ffc4000
01079400f0003f91
011394015ffac000
01ee93fe4000000d
017ffc09dff37fff
01ee8c0470000000
01ef580000018000
01f3880130108000
0105340000000000
0116cc0360003fec
01ed57feb00c000c
018007f9f000bffe
0109400000003ffa
01feb8018ffb3fbf
01fc80000000000f
01fb0800000ec030
01033ffbf018c000
01eb800000000048
01ed7c0000003fd9
01ef9ffd80003f9c
01f6a00000054000
01f8a7fe70000018
01018c0100068022
0116dc00c003bfd5
010277fe30000000
01fd100000000010
01f91c0000000024
0105840000027fe5
010737ff90000000
01ea880270023fae
01ff7ffc4ffb4000
01f8ac0000110010
01f328003feebff5
01faa80150000000
010aebfc4ff88031
017ffffe400bffb3
01070bff70060015
010090096fff0020
01119c02a01a3ff7
01fff40000063fb1
050063fe0ff8bff9
