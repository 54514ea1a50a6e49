02000200
00000603
01020401
fc00fe00
fcfefe00
fd0006fe
04fa0000
040000ff
04fefe01
00000008
010000fd
03000000
0400fffc
04fa0000
00000100
ff000000
0000fe08
fe000a00
00f80d00
0200fa05
00fb0005
01000002
ff00f700
060000ff
020000fc
03f90002
00000000
fe1a00fe
fbff0000
fb000000
04fb0002
05020001
02f80002
02070000
0006fe00
02ff0300
05000300
fb00f600
00060003
fc0000f9
04fa00fe
03ff00ff
02050000
04000006
fc02fafb
fe000000
0500ff0b
fc0000f6
00000000
fd070500
ff00fdfa
0400fe00
03ef0200
fe000000
fdfa00ff
04000000
00000006
fb00fcfb
0500fefc
fc0000fd
81000000
81000000
81040000
810002fe
00fcff03
03fdfe00
02000000
fe0c00f7
04ff0301
00fe0200
0200fff8
0000fd00
fdfb00ff
0300fd05
fd000000
0300fd00
02ff0000
fd0000ff
00fe00ff
ff0500fd
03010100
03000005
00000000
0203ff00
00010f00
00ff00ff
0000fefe
ff020000
fc000000
fd0004ff
fe00ff01
02020000
04050000
fe000300
fc02fe00
00fe0400
fc000000
fe000000
fe000000
fefd01f7
81010000
7f0500fe
81000000
810000fe
03040201
fe0101fd
fdff00fd
00000104
00000200
00000000
04fe0300
02000002
0300fe00
0100ff00
ff000000
ff000006
ff000102
fe000003
fd00fe00
00000401
fd0001ff
ff010000
fe000200
fe0300fb
ff050000
02ff00ff
01fbfcfb
0000ff00
ffff0000
0200fe00
01000000
01000000
fffd00ff
00050100
0000ff00
fefe0004
fefe0201
ff00fd00
01000000
ff000001
fe0405fe
feffff01
fc0a0000
ff000001
fefe02fb
ff0000ff
0300ff01
fe000000
00ff0003
fe000200
00000000
000000ff
020102fe
fd03fe00
fe000100
02f8ff00
fe000000
ff0200ff
01fa0000
fd00ff00
01000000
00010100
0100fe01
ff0100fb
7f020000
81000000
81000000
7f030000
fbfcf9fd
fbfff6ff
fc010000
fb0b0203
fb00f900
00000000
00fe02fb
fc02fe00
fcff02fb
03000000
00ff02ff
feff0209
fe000400
fb020000
fe0002fe
000000fb
020000f6
0400fe00
02070000
fcfdfe01
00fef50a
0300fa00
02000000
ff0c000b
00030000
fc010200
fd000001
fcfa0c00
03fd0a00
050400fb
fff60000
04000400
04000200
fe00f800
05fdfe01
fc00fff7
00f7ff00
03f8fdfd
fd0af900
fb00f70f
fb00e705
fffcfe00
01ff00ff
00fc00fe
00000afc
030000fa
fa020700
05000001
000000ff
fff90007
fefa0004
01000001
ff01f806
fc0300fd
04000800
fb000006
01060000
05fd0000
feff0000
030001f6
7f03f804
7f000000
7ff90300
81f5000f
fe01fefd
0100f200
fd010101
fd070000
fc000000
02000600
fe030000
fdfc0000
04fd0000
000600fb
00fe03fa
000000fc
04020000
fe01fe01
fffa0000
04000100
02000002
ff000000
fe00fefe
010200fb
02000601
010000ff
ff00fe01
0300ff03
02000100
020300fe
04000002
ff0100ff
ff000002
02fa0903
03000000
ffffff00
fd000001
00010401
ffff0303
00000000
0100fb00
000000fe
040007f6
0000f5fe
0000ff00
fd000300
00fd0000
0006ff00
fe05fc00
000400fe
0403fa05
fd060000
fe00ee00
04000007
04020000
0202fd00
fc00ff00
03fd0609
fcff00fd
fe000105
02020000
0102fff7
fefc0000
fd000000
fcfdfd06
0200ff00
01060000
fe000003
fc00fd00
04fc00fd
020101fb
fefa0200
03fd0000
ffff01fd
fffefdf9
010000fb
000201ff
00000000
01000001
04030000
00020202
03030000
fe00f600
000100f8
0000fc02
fd0200fd
000000fa
00000000
02000108
fe000000
02000000
fd0400fd
01000000
fc00ff00
04000300
0000fa02
04000000
00000402
0000f500
0000fdfd
8102fa00
810100f5
7f010000
7ffb0000
7f030102
03010703
03000dfb
fb000004
fe000000
ff00fa00
0000fef1
03010000
02fb0001
0000ff00
000bfd00
01000301
03fd00f8
01f40000
fd000800
00080008
02040200
fd000000
fefe00ff
0002ff00
03000000
00fd0c00
ff0100f7
0300fafd
ff0000ff
01fd0400
03ff02fb
fbfffc00
01fe00fd
0000fef9
fb00fdff
03050000
fdfe00fc
00000109
00000002
0400ff00
fc000001
00fe00f9
03020006
0203f900
02050400
fa05fe00
020019f8
0400fe00
fe0000fd
040000fd
fa050000
03fe0000
0300f5fb
fbfd0400
0000fe00
fc050006
010000fe
fb0200fc
fc0f0001
000003fc
fffb0100
0003fa00
ff00f900
05ff0102
040000fe
81060000
81010000
7f0300fd
7f000000
