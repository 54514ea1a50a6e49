0800c0001009c003
00003000001b003b
00005c02d011401b
00fec4000ff53ffd
00fedbfceff54000
00ff04000019bfd8
00013ff920000000
0001440000003fe3
000127fd3ff5801d
0000380000008093
0000580000003fca
0001080020000007
000130000ffb3fb8
00011bf940007ff0
00002c0000054000
00ff74000fff4005
00ffbbffcff58093
00ff4800002c0001
000047f780384000
0000bc000fe68056
00001ff9e0000056
00008800bfff002b
00ff9fff9fd8c000
000190014003bfe1
0000b0000fff7fb0
0000dbf8a003802c
0000380000028000
00ff4c1ac0003fda
00fe77fde0000000
00fe7c0000000000
00014bfa00000033
00018002a0000022
0000bff74ffb4030
0000b007f0000000
00ffcc06eff48000
0000affec010400e
00016000000e4000
00fe78000fd6c000
00003406f000c034
00fee00000003f8c
000117f94fff7fd2
00010bfe60003feb
0000c40580000000
00013bff2fffc06a
00fec402afe4ffa5
00ff54000ffbc00f
00016c000ff8c0c3
00fedc0000003f57
0000380000018000
00ff2c074016c000
00ffa3ff7ff0bf97
00013c000ff3c000
0000ebee500bc000
00ff5c0000003ff0
00fef7f970003fe4
0001140000000000
000017fe9fffc06a
00fea7ff6feebf9e
000184000ff5bfb9
00fee8000ffe7fc2
00a9680000014000
00b460015fffffe8
00848804b000000d
04b1b000000a7fcc
09fff3fa8ff80046
010137fbbff4c00e
0100cc000003ffff
01ff3c1070003f47
010187fd8014401b
010053fd100b8000
0100d8000ff5bf4d
01ffa4002fed8000
01fef3f880003fdc
01012c000fee806c
01fed00000050012
010110000fee0014
0100dffe4002fff1
01fed000d0003fd8
01000ffcd0003fe5
01ff8406f0003faf
0101400180077ff8
01014c0000000073
01ffbc000ffc8006
0100c804bff54010
0100140220514000
01ffcffe20037fe7
010048000ff2bfc8
01ff980300000007
01fe77ff40023ff6
01fed3ffd0173fd7
01ff4c000ff68024
0100b0035000000a
01017c0770000000
01ff100000148014
01fe9c03aff40000
010033fcd0198015
01fe7c000ffc000d
01ff440000000000
01ff180040004000
01ff13fbe0063f47
01a2600180000000
016eac06dffd7fc4
01a0a80000003fe7
0196e3ffa0033fc9
0a0180066010c031
02ff280320093fb3
02feb7fe20003f9d
02002c0000070069
020017fea00d7fff
020003ff70000007
020193fbe0150002
0200f0008ffc803e
02014801bff24000
0200b8000ff70000
02ff640000000000
02ff84013000009f
02ff77ffc007c03e
02fee4000000004d
02fec7febfedc005
02003400001c0024
02fed3ff500b7fce
02ff3c026006c012
02ff3000a00d4000
02ff3004e0003f7d
02ff7808b0000000
0200fffdf005bfda
020083f84fe3bf81
02ffd0000ff70000
02ff6ffd3ffc4000
0200dc000fefc000
0200b80000068000
02007fffbffec008
02ff93faeffabfd3
02005c085009800b
020007ff2ff48000
02feebfc7ffec075
02fedffc900d001e
02ff40000fe94000
02009ffdffff3fef
02ff7c000ff9c02f
02ff2c06a0227fbd
02fefffcfff58022
02fe700f70000000
02ff70000ffbc030
02ff2ffbe010ff77
02ff84000ff97fd1
020187fedff5001d
02fee80000000000
02ffeffd9ffbc05e
02feeffff00d0000
020040009006c000
020023fed0003fd4
0200dc031011bfbe
02fe7804eff00000
02fee00000090003
020117f3aff64000
02ff18000000ffed
02ff700410003fe2
020083f690000000
02fea0003ff93ff8
0200c8000fffc000
02002002a0088000
02009c000ff1c023
02ff3c0280003f78
0236b0045ffa8012
02a7d40000003fed
02845c0000000000
063f80053004ffe1
00fe8bfbbfe2ffc8
00fea3fe2fd37fdd
00fec801f0018000
00fe780bc00a8036
00feac000fe2c000
000000002fff8000
00ffdbfdc0093fa4
00fee0027ff48000
00feebfdf0093fa8
0000fbfffffd400c
000007fec00c7fea
00ff67fe000980a1
00ff480000114000
00fe8c02b0000000
00ff4bfef00abfce
00ffd80000003fa9
000090000fff3f4f
00011fff7ff4000f
0000a80830000000
00fecbfbdff40023
000003fcdfd0c0a7
0000f0000fe70000
0000abff9fff7ff4
00ffa00c6ffd00ba
00ffd00350000010
00feec02300c0000
00fefc000000001c
00fed7f900348000
000107fbd02ac000
000160048003bfa3
00ff8bf560000000
0001180000130000
000113ffe00b0000
00ff6bffdfdd8000
000183fccff4c021
00feb8000ff9ff5f
000023f65ffb0006
000107f72fef7fc8
00fefc0affe00000
00fea0000fd9c0f8
00fe80000f9a0055
00ff83faeff3c000
000083fdefff3fe9
00ffcbfae002ffd5
00001400002a7fbb
0000fc0000003f9a
00fe7002a020c000
000164000000001a
00003c0000003fe9
00ff7ff870000078
00ff3bf9c0000046
00008c00f0008019
00ff7c014fdc006e
00fed003bffdbfc2
000113fed0237fff
00fea8000ffe8069
0000500640004000
000167fc60003ffc
00ff37fe80003ff5
000100000005bf54
004258038fd9c04a
0051c40000000000
005807f8a00ebfe5
04c973f3a00000f8
09ff3c01dff37fbe
010088000fb8c000
01fee80290098029
01fefc0920000000
01feabffe0000000
0100fbff7020c00a
01ff080440003fed
01ff03faaffa8000
010177fba0000000
01fff40880003f97
01003bfc9012ff7c
01ffcc000fffffa6
01016802f0000000
01ff1c01cff4002b
01ff7bf770003ffc
01017ffed009c000
0100e4000004403d
01ff680000014000
01ff37ff0ff37fcd
0100980360003f96
0100bbfec01f801c
0100740000003fe0
01ff97fffff5001a
010140007ff60041
0100d00100090000
0100c80420003fd2
01017c017000003e
01ff54029ffc7fe6
01ff60001000003f
0100b3f7502e0052
010133ff00037ff7
01ff5ffe3ff58000
01feec0010000021
01fff4021017c020
01ff87fe2011c04d
01ffc40000003ffe
010090000fe54000
01fff40000003fc2
01017bfee026bf34
01fff0000fc37fc7
01ffc0000ff98000
01ff00000010c000
01002bfb90034001
01000807fff84017
01ff50072feb0009
01002805cffd3fc5
01015c048fe00073
01fed807c0003ff8
01ff50000fa38000
01016400a00100a1
01016802d0000000
0100fc02dfec8009
01fe88000ff60007
01010ffbc01f40cb
01fe83fe3ffeffbe
01ff400000084079
0100b802d0000000
0100a0034ff73f3b
01ff33fa60007ff8
01fecfffcffc4012
01fe8ffb0fee4084
0100e4000ff70000
0100800880000000
01ff1c0010000048
01fe9bff4fef0000
01018ffa00003fb9
0100fc023007bf91
01ff2bf7e00e4012
010113fad0000009
01ff5ffe40097fbb
01ff67fc5fed3f60
01008c00b0003f88
010054038006bfe6
01ffcc0000024000
010078000000001b
0101540420000000
01004402f00d4030
01014804d0003ff5
01ff44000fc8c000
01ffa802a0003f4c
01000800bfe90030
01fed402dffa7fb2
01002c0000003f7a
01ffb3ffb0000000
0100d400000680a7
01ff24016ffd4000
0100f3feb0000000
01fec805f0003fb7
010078000ffbc000
01fe84000ff8c000
010193ffd0140000
01ffe8000fdc8037
010187ffd0003feb
010028000016003a
01ffbc012fc4c000
01fff4000fecbfb1
01869003afdbfffe
01d3380260003f16
0130d4021ffe0000
05451ff940000019
0e729804e008c047
0800dc01501dc036
0000d8000036ff9d
00fe8bfec001004d
00ff480000000000
00ff98000fe40000
000034000ff5fef3
0000f801c0048000
00009bfa70010014
00ffdc000ffac000
00fff80b7ff24000
00007800300ec022
0000dffcc0023f71
000087f2f000000d
00ff080000243ffe
0000000900028092
0000bc04f00abff4
00ff03ff50008000
00ff6bfd00003fdd
00002802dff8bff5
0000e40000000000
00000ffc0031c008
00ff8001d0003f69
0000dc000fe53fca
00ff9bff60003fe1
000057fc3013bff8
0000f3fe200a3fab
00fe8ffe0fed4000
00005bfdb0003fbe
000008000ff47f85
00fe7c00eff07fe9
0001000620027ff6
00ff27fd20003fb3
00ffdc002008c09d
000048005001002e
000130000ff7c000
00fed00000048014
00ffdbfd10003f81
0000ec024002c06f
0000a8040fe28013
0000b00620118000
00fe7005eff50000
0000c7fed0677f7c
000110000ff47fef
00ff4c0000003fc8
000120000002bfc5
00fe700580000000
00010ffd40000009
0000fc000fcfffa4
00fe77fc30118003
00fff0000ff5bff0
00fed00570000066
00005c0030003fdb
00fea0027ffbbfb2
00fedc104000001e
00ffb7ff200fbfb4
00ff77f9e0054002
00002c03ffe48000
00ff7c000fe07ff8
000173fe20060029
00011c0120003fd8
0089900730000001
00a08401c0003ffe
00529c0340023fbe
0471d00000050000
