9ffcf5ff
c90005fc
0000fe08
a8000000
dfff0b00
e4030000
d9f90000
7ffe0300
38fb0000
01000000
88010000
b201ff00
9bff0500
17000003
8100f800
85000000
89000000
4ffb0000
25000000
0e000007
c80b0000
7a000000
11030000
f2000000
dd00fd00
4e000500
d9000000
81000000
b1000000
f3ff0000
f300fa00
3c000000
f2000000
d4050000
0d000000
7bfe00ff
03010000
31020000
3dfe0000
89f80000
a9f90000
64000300
9101fa00
190000fb
7afd00ff
f1000004
8e00fd02
ea0000f8
1b000000
ba00fc00
1c07fe00
84000200
de000000
e9000604
910000ff
b000fafc
48000500
bb00fe00
01000000
b4050000
fd00f700
d3000000
66120400
7f0000fd
61000000
a603fd00
c6fd0000
51000000
aeff0000
00020900
ee090000
f5050000
bb000000
dc0d000a
11f90004
42000000
78070000
00000000
fe000000
bb000000
17fb0000
fb000000
de000000
e80d04fd
27020000
af020000
7f070000
effcfd00
00fefc00
f4010000
f302f600
c80000fc
5c000000
b900fa00
a8010000
7bfefa00
39ff0000
dd00fa0a
23fe0000
71010000
d4010000
a9010000
fb00fa00
d1000605
2e030006
45fd0000
01000300
4e00f400
b1fbfe00
26000200
c80bfb00
4e00fe00
b9fb0100
7f0003fc
deff02f1
9b00fe00
3c0300fc
dbfc0000
26000000
39ff00f9
6d0003fc
2f000000
1b030300
af000200
bf0e0000
b4000003
bd000002
830000fe
47000000
cf0000f9
44000106
2600fefa
ba000000
1a000000
be00fa00
a7f8fe00
0001fefc
81000000
1d00fd00
9400ff00
92000000
a4000800
0100fc00
7f050400
a4000000
88070000
6c000000
1cfbff00
3000fafc
2f000000
7f000000
11000000
b4000000
1af90300
5a000000
21000000
d3000003
00000000
fd000000
9af900fc
f9fcfd00
24000000
fbf50000
65070003
3a000004
65fb00fc
67000006
f10000ff
3a0000fa
88000000
dcfb0000
37010000
62fe0000
70000000
19070000
a6fde605
83020000
84000300
8f000000
f3000000
58010000
62010800
00000004
47000100
1201f800
dc000000
62000003
fb000300
7f00fa00
6e050000
59000000
a9000800
affb0000
12000000
32000000
00000000
7f00fd00
3600fa00
d200ff00
c500fa00
77fd0000
d00000fd
84000100
25f8fc00
1d0000fd
bd010000
9a020000
e3050000
7f000000
e8000000
f90d0000
00000000
0e0000fb
78fb0000
fbfe0000
da000000
d2000800
58fb0000
4c010000
86000400
e8000b00
4d000007
a70000f8
88050400
1dfefe04
94000000
11000000
63000100
faff0500
d4fefe00
45000200
44000000
f200ff00
1900fa00
b1000000
d0f106fb
c7000000
9c000000
2d00000a
010006fc
43000000
6e00ff05
180006fc
7801fe00
ee00fd00
c4000000
58000000
ae000000
2c000000
b2000000
8500ff03
da000800
de000000
9b030100
c8000600
9f000000
f3fdfdfa
6e000000
3af50000
7c000300
7f00fd00
92000000
9a030000
45000000
f30300fd
c50000fe
e4000000
81000000
f2030003
0e040000
0ffb0000
7a000000
83030300
23080600
f9000a05
dc000000
a7000000
e9000000
00000000
8f00fa00
65000000
0f000300
ddfd0000
ae000400
2e000000
a5050000
b4fe0007
57030006
00ff00fd
46000000
a5000000
a4f9000a
c9ff0000
b0000000
1c000007
a600fd00
faf50203
63000004
65fd0000
85000000
680a0300
dcfbfe00
7700ff00
01050000
6f030500
bcfcfd00
1cfdfb00
dc03fe00
dd000000
a8fd0000
ae070000
5a000000
78000000
0e000000
2f000000
250000ef
9d000300
a6000004
d9000006
ff000000
59000000
1a000004
8100fd00
30000200
5d000000
c3000304
7b0b0000
03fef800
71000000
bbf80000
bb020300
250005f8
b0ff0003
44000000
11000000
6d00fd05
8f000000
b9000500
81000000
2c000000
39000007
450000ff
1700fc01
250000f8
6f000000
03000300
1a0700f9
fa000000
81000000
810c0000
fbff00fc
28000000
e60000fd
ba0000ff
0d0b0000
18000000
bf000003
7f0000fd
9a00fc00
b4000500
37000000
02000100
6ff20000
8100f500
8a010000
23ff0600
ef000000
47f90000
9d000000
bc000000
19000000
2d000500
66000000
4f00ff00
f1000800
12000400
be000000
2f000300
940000e3
f5f60000
30000000
05f30000
8afbf500
ee00fe00
7ffd0200
dd00fe00
4d000000
a8050000
0002fd00
25fefa00
270000fd
d300ff02
78030000
66000007
19000000
65000000
7b000000
11000007
12f90000
44010300
2e020000
67000003
520100fc
5a050000
7f00f3f9
c8070800
79030000
0f020300
d2fe00fd
12010000
38fe0000
5d000000
9a000000
6f000000
fb000000
bc000000
64ff0000
b3ff0011
89fe0600
0fff0000
27000300
280000fe
0000fb0d
24000000
99fb0000
a7000000
46fd0000
a40000f9
b1ff0000
59fe0800
3d05fa00
ae02060c
fffe0000
46000000
a5000000
52000000
f900f600
26000000
1b030000
7c070006
4f000000
6d000000
d9050000
06030000
bd000000
01000100
db05fb00
64000000
000a0100
62080000
380000fd
3a0000f8
ce000000
46000000
2500ff00
4d030000
52000000
9d000000
03000600
ef000500
5a000000
c900fdf2
51f90604
89010000
6700fa00
dcfffa00
b204000a
ef0309fd
4ffdfe00
af000000
9c000000
630000f2
00000004
8100fc00
f50bfb00
27000000
0700fc00
42000000
f100fa00
f2000000
6e000000
cf00fd00
3dfb0000
bbfd0405
e4000000
870b01fb
2c001300
89000300
f3000000
f1000000
3b000000
9a000000
38000000
e9ff0000
b0000000
4d030000
7c040000
4c000004
b00a0000
d8fe0000
04000000
3b000000
bc000400
2c00f500
2e070300
050202f9
61010000
4e000000
4e000000
47000002
df0000fc
a5f90000
15050200
d8000000
1d000000
df080003
0f03f800
be000000
d2000000
fc0000f8
f8000000
21000103
d600fc00
04060000
020002fe
02000000
47000003
07040000
1b000000
eb000000
c50000fe
7f000800
d8000000
e300ff00
9d000000
eb0000fd
02000400
0a030000
b8000000
e5000000
1a000000
ea000000
8100000b
4703ff00
30fb0200
f8000000
0300ff00
f7000000
be0200fd
01fafffe
cb00fe00
0000fe00
f103fe00
3000ff00
00000000
c3000000
34ff0000
c3000000
30fe0000
02010100
ca000000
11000000
35fc0200
29ff0100
bc030002
c5010000
bd00ff00
3b070200
b7000700
2102fe00
e9000006
3a000000
04020000
dc000000
34010000
44070000
f6010400
370001fe
17000000
f200fe00
370000fb
36fd0003
f7ff0000
ff000004
7fff0300
e400fffb
1c020000
f6040003
c5000000
28000000
14000000
d6000000
ff000000
17000000
eafd0000
b9ff00fc
34000001
eb000002
bd000000
07000000
e9000000
d2000000
16000007
fd000300
3bfd0000
f6000005
c2010000
e3ff0000
e4000000
eb020000
7f000302
150200fe
f9000300
b701ff00
34020000
29000000
c9000000
44020000
02030002
49ff0102
200300ff
0e0000fc
3c010000
03000000
21040007
42000000
47ff0000
bcff0300
02000600
f5fb0000
d8000500
09fe0000
d80000fe
3d0000f9
080000fd
d0000000
48000000
d8030001
0a0001f8
24010000
3500fefc
01000200
13000000
2a00fe00
f7000000
00000000
34000100
30000000
cd000000
310000ff
d4000004
09000000
d9020000
ec00ff00
00000000
ec000000
00000200
d0ff0000
fffe0000
230000fe
cbff0000
df00fe00
2a000000
1eff0004
19ff0100
4701fefe
d5000000
dffefe00
cc000000
12040000
03fd0400
0a000000
f9000100
2f000000
cb0000ff
b9000000
0f060000
81000000
2b000000
30000000
35050000
f900ff00
de01ff00
cbff0000
07000000
170001fb
d9000000
d1000001
d00100fd
fe000000
f9000000
30000000
d5000000
1c030000
d90000fe
03ff0000
07000000
b9000000
2a020000
06000000
e4000000
db010101
09000200
2c000000
cb000000
0a000000
f9000000
ec0000fa
ee000000
f9ff0000
3300ff05
00000200
06fe0000
330000fd
01010000
fa000000
ec000000
fd000002
e3000000
810000ff
0e000101
f90000fc
11000000
2700fe00
0a000000
cb000001
14000400
27000000
0000ff00
e7000000
f6000000
e800ff00
27000200
15000000
ecff0000
0f0100fa
ec000000
de000200
1500ff00
03000002
4700ff02
ccfd0001
2e000000
fafe0000
810100ff
e300ff00
20000000
2600fc00
0f0000fe
e4000003
130000ff
0a000000
d5020000
26010100
2600f800
2100ff00
daff0000
d6fe0000
d1000000
ec0000fc
cd000000
f1000200
def70000
1401ff00
1c000000
e8000000
d0000200
23000000
84080a07
daff00fa
6c00fdfe
c3000006
e80001ff
120000fc
42000304
e6000000
db020400
fb000000
a7000a00
fb000000
5a000000
b9000000
9e000000
c3000000
af000000
fc00000a
2c000000
790a0000
a4000300
8100fb00
63000300
c4000006
3d000000
00f90100
ee0500f9
24000000
71000000
7f000000
90000000
9a000000
8f000000
68000000
0d000000
5d000000
61000000
d400fa00
9c00fa00
66fd0000
61ff0000
ee000000
1d030002
7ffe0000
df000000
030c0000
a500000c
3700f800
85000000
6d000000
6d000000
c7f50000
a500ff00
af00fe00
9b000000
b10e0000
a4010000
00000000
17000000
91070300
cf000200
81010200
7ffd0000
31000400
7c02fc00
9f00fe00
9d000000
99000000
77030000
ee000000
f30000f2
da00f400
e9030000
1cf5ff00
bc010200
04fe0600
3cfd05fc
7f000000
11000000
ff000000
8f000300
90000200
26030000
90fb03fc
81000000
9b000000
e3000100
25fef600
4700fd05
050006fc
0b000500
62000000
9b050000
88fe0000
5a000000
94000000
5a000000
a400000f
72000004
7c000000
b400fc00
5800fe00
9900ff00
bcf902f6
d20000fc
9d000000
3000fd00
72050000
f10200f9
7f080000
7dff0000
99030000
d0000000
2d03fa0a
d402fc00
6e000000
7ff50000
4e050000
fd000000
81010000
bc000800
bc0000fe
3c00fcfc
18000000
00000000
f2fe0000
90000000
70010000
0e020000
07000100
c5fd0200
da000600
e4ff0800
0efe0800
91000100
7f000000
c6000000
7d000001
03030000
b2010000
b00500fb
24000000
9e000300
07050200
d0000100
1c05ff00
c9020000
b2000300
0000ff00
98000200
dcfd0000
1201ff00
2e000000
3c02ff03
6d00fe00
fbfeff00
9c07f800
710002fb
cff8fb00
d10000f8
38000806
0d00fe00
da00ff09
0000fe00
bc00fe00
67000004
1c0003fe
d3000000
65000000
05000600
c50302fb
dbfe0000
effc0004
91000000
59000000
9300ff00
be030800
66000400
3d000000
92000000
6c000000
61000000
70f90000
11fc0400
5cff0000
8e000000
e7000000
3b000000
45000001
68000400
7d000000
46000000
fb000300
47fe00fd
57000008
5a050000
b2000000
66000000
cf030000
63f50000
6c000000
ae000000
a5000000
d3000000
9200fc00
e30b0000
30ff0300
c8030000
dd010000
03000000
0dff0002
7d010000
93000000
7a000000
c5000007
2e000000
7d000300
5b000000
88000000
8f000000
930000f9
00f40000
07000300
17fd0000
d1000000
e8000003
d400fd00
8700f200
0efb0004
79fefd00
93fe0000
b1000000
79010000
fb000000
caff0000
f2000004
c6050000
8f000000
b1000000
7ff90000
45000000
a8030000
67fd0000
99000000
050000f8
e6010000
c8ff00fb
81000b00
b9000000
310000fd
88fd0000
7f010000
25000000
bd000500
1100fe00
04060000
34fafdff
00000000
21000000
d7020000
42ff0000
e3010000
ebfd0000
0a000000
0a0000ff
17000003
ffff0000
160000fe
7f000000
01000000
d200ff00
d2000004
c5000004
dffb0004
0f00fa00
35f60002
bf000303
15000000
b90000fb
3d000000
44fbfd00
f1fffd00
040001ff
29010004
1bff0000
2e020000
c3000000
23000000
de000100
2f000200
0000ff00
7f000000
01000000
bf000000
ccfe0000
81010000
30000000
f100fafd
0000fc00
2a00ff00
c8fb0000
1b00fdfa
42fdff00
29000300
28ff0000
f1000100
d6ff0000
eafd0000
ecff0000
2b010000
e5000000
d60200fd
f70000ff
ef000004
ebfb0000
c9fefe00
f7000000
14ff0000
36000000
2a030800
02040000
d9000100
01000402
14ff00fd
2a04fd00
f6000300
110000fd
e0000002
f9000000
c5000000
2a02fe00
00000000
d0000000
1b000000
34000a00
0200fb02
08fc0100
c4fe0000
fc000100
4b00fe01
de00fff5
eaff0403
170000fe
fc010000
24ff00ff
f60000ff
2a020100
ec000100
34f70000
00000000
cc000000
f3000000
e500fd00
1500fe00
e50001fe
d6050003
00fe0200
28000000
dd000000
bd000003
30000000
e4fc0000
ea000001
f9ff00fc
00000200
81000500
c3000200
01000000
ffff0100
4a0100fa
1600fd00
eb050100
28fd0100
f1fc0000
deff0000
bf000300
d7010000
e6fd0000
15000000
f6000000
24ff0000
00040007
3afb0000
23000000
7ffb02fc
f5fefffc
07000000
1d000001
fd000001
fb000000
020000ff
e2030000
29000000
fa000003
d1020000
dbff0000
dffe0000
30ff0000
d1000000
25000001
fefe00fd
8100ff00
00000000
00ff0000
de0000ff
f90000fd
d5020000
ef0100fe
0b010000
f9000300
f6000000
27ff0000
d9000200
dd000000
cc000000
ed000000
ed010100
ec000100
060000ff
0c000000
da000100
2b000000
02000000
f8ff0000
f4000000
f1010000
35000000
cb000000
f1000000
01000100
f2000000
ec000000
14000000
2f000200
f1000000
ff000100
1a000101
21000003
b9ff0000
d0010000
2f000000
2c020000
e6000000
26000000
0f000200
fb000001
fa030001
d1000000
21000000
0efc0101
ccff0500
d0000000
07000001
e8010100
0a060000
0a000000
d60200fe
21ff00ff
81010000
1e000000
0f000100
f9020000
e000feff
0e000201
81000000
d000ff00
000000fb
ed000000
06ffff01
da0000ff
00000001
07000000
f1020000
33000000
15000000
cc0100fd
23fe0000
7ffe0000
f90000fd
010001fd
2c000000
81020000
0102f800
e9ff0000
d1000300
0000fd00
e2000006
f1ff0000
05fe0000
cd000000
cdfefe01
fe02feff
1c0200ff
27fe0203
30000000
1c000000
30010000
0cff0100
fb000000
2a00fa02
e0fdff02
30000000
0f000000
05000000
f1fe0000
d000fc00
30000100
f1000000
30000000
e6fe0000
d5000000
1800fe00
eef70602
1bfffefe
060000f7
70000000
9b050000
e9000000
9b000000
a9050000
9d000000
4d000000
41000000
50000000
de000000
380000f9
41000004
46000302
c5000006
e600f800
b000fe00
02000000
a7000000
84000000
aefd0000
17000003
0e000000
f900fffb
befb0200
4f00fc00
6e05f200
c8000000
5c000300
0d0000fc
6700000e
bb000000
fcfd00fb
cf000000
11ff0000
66040300
5c010000
fd010000
d1000000
04001100
1a000000
2200fcfc
ae000000
6f000000
e900f3fb
d2000000
05000000
590000f2
27000000
42000000
f3f5fd00
b4030600
1c0b0600
4f010000
b4030000
bd000000
8f0000f9
7b000000
5bfd0000
94000000
0d000000
00000000
f4fb0000
dd000000
b20000ec
e7f50000
67000000
59f50000
a60000f3
64000000
3900fd00
c8f90000
59000100
8800fe00
000bf500
a400fe00
85000000
3c00000c
1b000600
43000000
64f50100
0000fb00
4602fa00
fa07f100
ae000004
3a00fc00
38f90000
7f000000
d1030000
a70006f7
010a0000
c5ff0307
1b0002fc
8e000100
e90000fc
0f000000
4e000000
f2ed00f6
0dff0004
fc010000
210000fc
7f000000
f9000000
9bfb0000
cf0000fb
71000000
63f90000
3b000000
3702fb00
9000fe07
46000000
16000000
05000000
03000000
99000000
27000000
0ffdfa00
11fe0000
07ff0300
bb00fe04
e7000000
0300fd00
7f0000fc
af000000
7b000003
00fd0001
2efb0000
6f0000f4
e8000000
64000000
bc000000
230000fd
58000000
7f070000
00000400
8efb0300
9c000000
7ffefb07
8f03f408
810002fc
25fd0000
1b020000
2e000000
62fd0000
3d00fc00
67fd0000
9e00f700
8800fe00
7f000000
70000000
00000300
0e000000
6c00fc00
f30300ef
bd050000
9f010000
7ffffcf8
fb000000
5a000000
7f000000
a7030003
3c000000
fe000000
3b03ff00
fe00fd00
81f50000
63000000
840000fb
a5000001
3a000006
05000004
6e00000e
d0fb0000
23071200
b4f8fe00
7f00fa02
ce00fefa
070005fc
e900fe00
8300f500
ef000000
9e000000
7f00f800
85000000
0e000000
01000000
02000000
a6000000
4efb0000
670500fd
22000100
a400fa00
51fdfc12
0000f500
bafd0000
98000000
ae000001
9c0100fa
2f020000
45000000
71ef0000
67ff0013
000000fd
25050000
7bfb0000
7cfd0000
dd000000
27000000
9df90000
87040d00
5a070000
b0020400
0700fe00
6e000000
c6000000
b2030000
bbfd0000
17040003
db0000fe
990000fa
65000000
fb000000
2cfd0000
e800fa00
cff80000
8ffbfd00
3d00fe00
1b000000
180000ff
310700f8
4d000000
e6030000
ce000000
64000000
52000000
bd0300fc
11ff00fc
17fefb00
1c00fa00
63000000
d3f20000
e5000000
1d03fcfc
f202fa00
ca00f800
43000103
ae00faff
4ef5fefa
86000000
380e000b
2dfd0000
e8fb0000
f5000300
9c000200
cafbfefc
7f0000fb
4200ff00
3d0000fe
c400000b
bc000002
2dfe0000
23030000
24000000
de000000
d2000000
1b00fb00
09fe00f9
44000000
0e000000
3d000000
f1000500
be000000
11000002
bc00ff01
bc00ff00
27030000
2a000000
ec000003
ec040100
ec04eeff
2703fc04
de010000
22010000
1d020100
e502ff05
0100fd00
0f000003
2200ff00
49000000
d60004ff
de000101
2f0100fe
d1000001
cb00fb00
f2000104
e5000000
0000fc00
c9000003
2a030000
e400f800
bd00fb00
0800fa00
3b000000
bd000000
f1030000
d000fb00
1b00fffe
2f000000
24000000
0b000000
e9000003
b800fc08
bfff0004
2701fd00
0f010000
0f000000
34000000
29ff0000
cc040000
1b000a00
d7fd00fe
d80000fd
f8000500
1400ff02
f800fe00
c8000000
ec010000
43ff0600
4bfe0000
d7ff0300
e50000fd
d100ff00
d6000000
fe000000
14000000
d2050000
0a00fd00
d7000000
bc000000
ec000001
d90000fa
2e020000
170000fb
3e000000
c9000000
7f07ff00
c9030000
cb000000
d9000300
0f000000
48020000
c5000100
81fc0000
1d000000
fd0000fe
f6000000
f1000200
0afe0400
bf000003
c60000ff
ccff00fc
e3000000
e9000000
04000000
48000000
07000000
f8000000
eb000000
11000000
16000000
bc0100fd
fffe0000
e9000300
d800fe00
f1000000
22feff02
7fff02fd
16000000
01070000
38010400
000000fd
00ff0000
