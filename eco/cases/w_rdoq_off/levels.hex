06000000
030000fc
04fe0000
fbfb00fa
05080100
0300fe00
0300fcfe
fa000200
fafb00fe
08feff07
0200fefb
fe000003
04000000
02000000
08030502
fd000000
ed010006
11000702
0f000000
14ff0003
efff07fe
edffff10
12000b01
15040002
f0fe0100
1500000e
f0050001
1100feff
11000900
15060b00
13fefffc
140f0000
e106fd00
e0000000
1d0001f6
20fc0000
2300fe00
20fe0000
1f000800
21000004
e30001ff
22010306
e000ff00
1d001800
de0400f6
e2fd0601
22000000
e1ff0000
2efa0f00
d3000100
2a000000
2e0110fe
d700edf9
d30100ff
d5080000
d600fd00
28fd0600
2a000000
2f010000
2a00fefb
d211000f
d504fb00
d1e8fc0a
d0000001
ca0700fe
ca000400
3500fffc
c4000000
3902f7f7
c70100fe
38fd0005
38000400
3a0200f6
ca00fc05
390000fc
37fefc04
c300f4fe
3b05fbff
36fffbfb
3b020003
450101fe
b8000001
48fffffe
bd00faff
42060100
46000000
48f7fa00
4503fa01
b707f802
b9fdfffd
bb0006fe
43000000
b9fa0004
b8020000
bb00f300
4907ff08
52f10000
56030000
53f60100
aaff0000
affff700
50000009
ae000200
54fe0003
52fafb00
5000fd04
b00000ed
53050000
52090011
ad030a00
b109f905
53000000
9e0400ff
a4000400
60000a00
63ff00fe
a20d0000
600000ec
a3fc0000
5e03f400
61000903
a00d0006
9f020605
a0f8fbfc
5efbfb00
5e000000
a2000100
a3000007
ff000000
05000306
03040400
03010000
0500fb00
01000004
01000000
03030003
ffff0000
01ff0002
02fc0000
ff01fef8
0100000b
fe060100
ff00ff09
fe000000
f7000000
f8fffa02
f7020004
09000008
f6fd0000
080300ff
f50001f9
0cfe01ff
f500fdfc
0c0000fd
0c0000ff
f8fe0000
0a0000fe
09000200
0afc0000
f7fc0000
f1fb0400
13010000
11000000
13fe0100
f1fe00fc
0f000400
0f000101
12ffff02
ed010000
0ffe00ff
120000fd
ee000000
f0f80001
ed04fd00
efff0400
ee010005
18000302
19000000
e60001ff
e7fd0201
e80700f9
19020000
e70409ff
e7000000
e7000000
e80400fd
18060001
e9fefe00
e7000000
17fd0000
18000000
e900fefe
1f000001
e1ff0000
e20300fe
2100ff00
1d020000
e000fa01
e3fe0000
21f80300
dffb05fd
df000000
1f0005ff
1f00fc00
dffc0000
1e000000
21000300
df00fd00
da010600
2800fffc
da0000fe
2800ff03
d9000001
25000000
d9f800fd
28fe0000
29000000
270000ff
28000000
26f8ff02
2600fa00
2500f900
d90708fd
da00ffff
2d01faf8
d5020200
2c03fc00
2c01ff00
2e0000ff
2d000004
30000000
2f000000
d1000300
2f00ff00
d3020006
2d000000
d2010000
2efdff00
2cfffc00
2ffb0000
cd0000fb
360304ff
ca000000
36000005
35010402
32000001
35000000
3600ff00
cb000000
34fe00fd
34000000
cc000a03
3500030c
ca000200
3400fe08
ca00fe02
020000fd
01000100
03000000
ffff0000
ff000300
03000005
fe06ff01
00000001
02010000
fdff0003
010107ff
fe0000fc
ff000201
0300fe00
00000000
fe000000
06000001
05050000
06000000
f8000100
060000ff
070000fc
06000000
06000000
07fdfd00
f9050000
08fc0001
0601fe00
08030300
fa0000ff
f9000000
080000fd
f30000fd
0cfe0000
f3000002
f4000000
f50000fe
0d000000
0d0000fe
0a000000
0c00fb00
f40000fd
f5000000
0b000000
0c00ff00
0c010400
f50101fd
0dff0300
11000102
110200ff
f0000000
100000ff
ee000000
f1000002
1000ff00
120d0000
10010000
ee020400
1200fe00
11000000
12000000
f1000007
f10100ff
11000200
