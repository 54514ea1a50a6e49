080124000002c000
0000ac000fffffcd
0000b7fe20017ff7
00ff07fc90003fbc
0000dc0560043ffb
0000ac00cff7c00d
000088000ff2ffe6
00fefc0000074000
00fee7fc3ffeffe5
00015ffe6ffb8051
000068001ff9ffc7
00ff9c0000010026
0000cc000ffe8000
00006c003ffe8000
00016002500e8018
00ff540000000000
00fcf400e0000045
0002dbff5014801f
0002740000003fff
000353ff20000029
00fd2bfee0143fe7
00fceffe9ffc80ab
0002f800401e4017
000368030000001e
00fd53fe80038000
0003580080000094
00fd680370000016
0002d4000ff9ffed
0002dc0000183ff8
00036c04301dc000
00031ffdfffaffcc
00033c09c0000000
00fb18045ff6c007
00fad0000002c000
0004a7ff4004bf96
00052ffd00000000
00059c000ff8c000
00051bfe30000000
0004f80000158000
000540000000002e
00fb4c000003ffec
00058001500a8040
00fadfffaffb4000
00049800003dc000
00fa8002d001bf90
00fb2ffdc0120012
000570001001fff7
00fb0bff10000000
00074bfba027bffd
00f8dc0000040000
0006ac0000000000
00075800e0297fe4
00f964000fcfbfae
00f8e4010ffdffee
00f91c05c0000005
00f95c002ff57ffe
000667fd60120000
0006b3ffa0000000
00078c0140000000
0006c0000ff9ffc9
00f8bc0af002009e
00f91402eff0c000
00f88ff0bff4c069
00f8640000000012
00f78004e0003fe4
00f78000000bc000
000874000ffb7fce
00f6700000000000
0008f801afe73f9d
00f70800f002ffe6
0008d7fd6000003d
0008e400100b8000
00094401e0003f97
00f768000ff3003f
0008f8000fffffce
0008bffe2ff4c030
00f664000fdfffe7
00095c03dff13ff1
00089ffeeff2bfc8
00095c01fffd802b
000af4011004bfe5
00f4a80000000010
000b5bfe9ffc3fe3
00f577ff6fee3fee
000a680430057ffd
000b100040000000
000b53f9ffee3ffb
000af8023fee0013
00f47004dfea0018
00f4b7fd5ffbffd5
00f50c0000113fe5
000a980000000000
00f4c7fba0000031
00f4a00210000000
00f514000fde0000
000b9404dffa805c
000d03f600000000
000d9c0220020000
000d17f92003fffa
00f26ffebffd8000
00f343ff2fe78000
000c9c000fffc05f
00f30fffd0084000
000d4ffe30000025
000cfbfbbff04000
000cb0000ff6c02e
00f36c000fff3f35
000d1003c0014000
000cf406700000af
00f2ec02b01b0000
00f39405efeb4039
000d2c005002c000
00f0840320003ff2
00f18c00000b8009
000f1000001a0000
000f97fef0023fe6
00f1380890000008
000f34000ffe3f2e
00f157fce0000001
000ec802bfdf4000
000f400000178026
00f0e00870000046
00f0c0021010403b
00f0e3fa5ff2bfd3
000ee3fc7ff0c000
000edc0080000000
00f13c0000040000
04f1440000000051
09ff9bff90000000
0101800000108070
0101200550168000
0101200190004000
01017800afe5bff0
01008c000fffc056
010063ff50014000
0100f4040fff8043
01ff8ffe40003ffa
010097fdc000002d
0100bbfa4003c007
01ffa0017ff4ff65
01007c000ffc00d1
01ff2c0770087ff5
01ff6fff4ff880ab
01ff4c000ffbc000
01fd3c009fff3ff7
01fd8bfddfe30036
01fd5402bffe804e
0102a0000001c0a5
01fd13fbc0003ffd
01028403d0003fe6
01fcc0000007ff6d
010383fd00073fe7
01fcb400dfefbfa4
01038c0000003fbb
0103a0000000bfda
01fd83fd20000012
0102ffff8ffbffca
0102ac00000a3ff9
010327fb10018015
01fd3bfb0000800d
01fb7bf96014bfed
0105700180003ff1
010504009000000e
010587fd4005c000
01fb9ffcc0003fa7
01046fffa0170000
0104700020088027
010553fe3ff8c037
01fa8c0270000000
010483fcc0003fde
010554000001bfb6
01faa00030000000
01fb5ff64001801c
01fa8004cfef4000
01fafbfe6013400e
01fad00230028065
01070c00d00e8029
0107580000000008
01f8940000073fd9
01f8d3fbb00a001f
01f8f00890003f79
0107500280028014
01f8ac05202b3fe6
01f8abffb0047ff8
01f8d7fec0000012
01f8f805c0003fb9
0106f0074ffc4025
01f95bfd7ff28000
01f8a4000fff8000
0106affc1ffb4000
0106d80010000000
01f94c000ff4ffc9
0108e00000000018
01f6fffe80000007
01f74c03c0003fcc
010994000ff87fee
01087c0340000000
01f6dc000fdfc01e
01f79ffce0010008
01097ff6a0104000
01f673fa10183fc5
01f6640000000004
010903ffb019ffe4
0108dbffdfecbffc
01f673fadffe4000
0108ac000ffcc000
01096bfec0124000
01f687ff5fee4000
01f54001e01dffeb
010b70008ff67fb4
01f50bff50003fcf
010b54008ff74042
01f4d4000ffc4020
010a8fff10000000
01f4bff6c000bfc5
010b97fc90000000
010b9bffd0000009
010b08000fffbfe4
010b8400f0000001
010acbf61ff6802c
010b07ff9fe34015
010a8c006fdf7ffb
01f4d80830277fbe
01f50c000ff93fdf
010cdc01dfe3ff62
01f39c02f00d8000
010c8804bfecc000
010cac022ff8c000
010d280000003fe6
010ccbffb0000051
010d980140000000
010d6bfec0000000
01f2b80090114000
010d50000ff8fff3
01f34802f0000075
010cfc000ffd0000
01f2bc01f0057ffb
010d1ffbfff84000
010c8bfddfeb3ff6
010d77fa10000000
01f198000ffbbf9f
010f7c048015bfe9
01f08c0000000000
010f680000030061
010f280220150035
010e64000fff001e
010f08000fffc000
010f60000ffa7ff6
01f0dfff50000000
010ec3fcd0003fb9
010ef3feeffb800f
01f10c00d0318047
010f1000000ec0df
01f08000200d8000
010ec8000ff5c09b
05f07c000ff4c035
0a01380000057fad
0200c000000c0000
020183ffaffbbffd
02ff3ffcc0000000
02ff300000154000
02016ffec0000095
02fef00a5ff74021
02ffa3ffdff8c022
020124029000ffeb
02fe9ffdc0000057
0200ac021033ffcb
02ff0c0180003f80
02ff3fff3012c01e
0201a3fe5fee0000
020060000002bff4
02ff10000ffb0000
0202b000dff9c031
02027c09a0003fea
0202840000000000
02fcb3fe60084001
0202b3ff3ffd3fca
0203480000003f8e
0202ac0010000000
0202a00130034000
02034ff9cfe6bff2
02fd140920000000
020363f800044023
0202e002eff23fe5
0203800590148015
02fd200000003fcf
02fcdc0100003ffa
02035c000ffe3fa4
02fa740000003fac
0204fffb5004c000
02fa9c0080000051
02fab80000000000
02fb18000ffabfc3
0205940000003ff2
0205700000003fc3
020467feb0003ff9
020550000fdc4000
02fb080000003fa5
02fb3ffe50003ff9
0204c40000003fef
02052801cff30000
0204f802f01b3ff5
02fb2802c00cffa2
020597fcf0160002
02070800000dc051
02073c03effdbfca
02f95ffeb0003ffc
0206ec0000003fcf
02f8a00000000000
02f980000ffb404e
0206e8000ff3bff9
02078415c0000014
0206d402d0000000
02f87405101f4000
020777ff2ff0c000
02073c000ffe4000
02077c0000000000
02f994006ffdc0bc
02f97c0220007fda
06075400c012400a
