00000000
00fe0202
000201ff
00000100
00000101
0000ff00
00fe0002
000000ff
000000ff
00000000
00ff00ff
00020000
00000000
00000000
0000ff00
0000fe00
00000000
00000000
00000000
00000000
00000000
000000ff
00000002
000000ff
000100ff
00020001
000000ff
000000ff
00000001
00ff00ff
00ff01ff
00ff0000
00000001
0000fe01
00000001
00ff0000
00020000
00000001
000000ff
000000fe
00000000
000000ff
ff0002fe
ff000000
00000001
01ff00fe
00000000
00020201
00fefeff
000000ff
01fe0001
00000002
ff000000
01000000
010000fe
01000100
01000000
ff000001
00010001
00ff0000
ff000000
010000fe
010000fe
01ffff02
ffff0102
0100ffff
ff0201ff
01020001
ffff0001
01000001
ffff0001
01ff0002
01020000
01fe0001
ff000000
ff000000
01000002
010000ff
0100feff
ff0000ff
01010001
fffe0000
0100fe00
010002ff
0000fe00
00fffeff
00ff00ff
000200ff
00fe0101
00fe0201
00ff02ff
00010101
00000000
00ff0001
00000000
000001ff
00000100
00000200
00000000
01000002
fe0000fe
feff0000
feff00ff
fe020101
0200ffff
fe0100ff
feff00fe
02000101
020101ff
0202fe00
fe000000
fe000200
fe000000
02000001
02fe0001
fe0000fe
fe020102
fe00fe00
02ff02fe
fe0100fe
fe000000
02000002
02fe0000
02000201
0200ff00
fe0100ff
fe010001
02fe0000
02000001
02000000
fe000002
02fe0000
02000000
fe000001
fe01ff01
fefe0000
02020001
fefe0000
fe020001
fe020001
ffffffff
0100fe00
03fe0200
03ff00fe
01020001
ff00feff
010000fe
03020201
03010101
fd000001
00fffe00
00fe00ff
0002ff00
0000fe02
fd00feff
ff000000
010200ff
010002ff
fd0202ff
fffe0100
fd00fe01
fd00fe00
030000ff
fd000000
fdff0002
03000100
03000100
03ff01fe
03020201
03010000
fd000100
fd0102fe
03ff0000
fd0100fe
fd0002ff
03000000
03010001
03000102
03000002
03fefe01
03000000
fdfe00fe
0300ffff
030000ff
fd00fffe
fd000002
03ff0101
0301ff00
03fffe02
030100ff
03010001
fd0201ff
03000000
030100ff
fdff0000
fe00feff
030000fe
03000101
fd0000ff
fd020002
fc010102
040102ff
fe000001
04000001
02ff0000
04020202
fe00ff02
04010101
02fe00ff
fc000102
040000fe
0400ff02
fc010000
fc010001
04000101
04fe0000
040000fe
02000001
04010102
04ff0100
fc0000ff
fc00feff
04000000
fc02fe01
04ff00fe
04fe0102
fc000001
fcff00ff
fcff0102
04000101
04000201
0400ff02
fcff00fe
040000ff
fc000000
fc0000ff
fc000002
fc00fffe
fc00ff00
fc0000ff
000200fe
00010202
0602feff
fa0102fe
06feff02
f1020002
00fffe01
000000ff
00000000
00ff0000
0002ffff
0601fefe
00000102
000200ff
fa020000
00fe0200
02fe0100
fe000000
fe0002ff
fe0200ff
020100fe
fefeff02
0201fe00
02000001
fe000001
020001ff
fe020002
fe000101
fefe02ff
02fe00fe
fefe0002
fe000000
fe000000
02000102
0200feff
02020000
02020002
02ff0000
0200fe00
fe020000
fe00fe02
020000ff
fe020000
fefe0000
02000101
02000001
fe010000
fe01fffe
02020000
02010002
020000fe
fefe00ff
020200fe
02ff0000
feffff01
fefefe02
00000000
000000ff
0000ff01
0000fe00
0300fe00
ff000100
fd02ff01
00000200
0000fe01
000100fe
00000000
000001ff
00ff0000
00ff0100
03ff0200
00000100
00000000
00fe0002
00000002
00000101
03fe0200
0302fefe
030100ff
0302fffe
fd000000
0300fe00
fdfe0200
03010100
0300ff00
fd000200
fdff0002
fdfe0000
03fe02fe
03ff0000
fdff0000
03000000
03020001
fdfe02ff
fd010001
fdfe0002
03ff0100
fd01ff00
fdfe0101
fe000000
fd0101ff
fd020000
03fe0100
03fefe00
03fe0200
03fe02fe
030000ff
02020002
fd0000ff
fd020000
fd0000fe
03fe01fe
03000002
fdff0000
03ff0000
0300fffe
02000000
fc0000fe
04fe0000
04000002
04010000
02010000
fcfe0000
feff0200
fc010000
020201ff
fe0100ff
04000001
04000200
04000000
fcff00ff
fc02feff
fc000000
fc02ffff
0400fe01
04fe0000
fcfe0100
fc02ff02
04feff00
0400fe01
0402ff02
fcff00ff
fcfe00ff
04010000
04010000
fc000002
feff0200
04020000
04020000
0400ff02
fc020000
fc000002
fc01ff01
020000fe
04fe0001
04fe00ff
04000001
fc01fefe
02000100
04ff00fe
040000ff
fc000002
04fe00fe
0401ffff
04020000
0400fe01
fc000000
04010200
04020001
04ff0200
04ff0001
04010000
fcfe0000
fc00fffe
04fe02ff
fc000002
04020002
fcfe0100
fc00fffe
fcfe0100
fcfe0001
fc02ff00
04000000
04000000
00010000
00ff0000
000100ff
00fe0001
00010000
0f01fffe
06010001
00fffe00
0000fefe
f1000001
000002fe
00000000
00000000
00fe0100
060100ff
00fe0101
00000000
00000000
00000002
00000000
0000ff01
000000fe
00020001
00010000
00010000
000000fe
00000000
00000001
00000000
000000ff
00000001
000002ff
000000ff
00000002
00000002
00000001
00000000
00010001
000000ff
00000000
0000fe00
000000ff
000000ff
00000002
000100ff
00ff00fe
00ff0001
00fffe01
00020000
0000ff00
00000000
0001ff00
00000000
00000000
0000fe00
00020000
00000000
00ff0000
00ff0001
00fe00ff
01000000
ff000000
ff000000
ffff0100
00000001
00ff0000
00020001
01000000
000000ff
01fe0001
00fe0001
010000fe
00000000
00000002
00ff0000
01000000
00010000
00ff0000
00fe00ff
00ff0001
01ff0001
ff00fefe
ff000102
01000100
01000000
01000000
01000001
fffe0002
