00fa0400
12000003
46000002
a1fd0001
210100ff
81ff0000
d3000000
63000000
75000000
81000000
d2000000
36000000
81030000
45ff0001
d40000f9
1c000000
63000100
2d030000
9d000000
7f000000
7f000000
1f00fd00
9e000002
000000fb
60000000
05000000
63000200
200004fe
2b0002ff
7f000000
370000fe
52000005
54000000
1f000000
7f000000
84000000
de000000
8a000000
9d000000
6f000300
5f00fe00
8100fe00
39000000
22000000
1d000000
7f000000
81000000
e1030000
36000000
07000000
7f000000
21000006
81000000
ae000000
810000ff
ebf80003
86000002
09000000
81000000
6b000000
2b000000
f1000000
c4000000
92000005
48000000
9d000000
7f000000
6a000000
ca000000
70000000
45000000
6b000000
81000000
9e000000
02000000
56000000
e2000000
7f000000
810000fe
e1000000
470000fe
bb0000ff
bc000007
81000000
81000000
7f000000
fa000000
5d000000
90000000
93000000
5f000000
ef0000fc
52000000
7f000000
29000000
7a000000
ca000000
d2000000
47000000
89000000
00000001
bb0000fd
b9000000
7f000000
d30000ff
2c00000b
e4030002
a2040000
6b010000
0f000000
91000000
81000000
af000000
81000000
7f000000
090000fe
21fb0000
81fd00fc
12ff0000
c3010000
81000000
6f000000
c3000000
53000000
ae000000
76000000
c7000500
120000fe
be000000
7b0000fe
7f0000ff
0f000500
81000000
7f000500
ea0302ff
a4ff0002
94000000
1d000000
7f000000
9f000000
fa000000
3a0000fc
81000000
fefd0000
810000fe
37000000
a2000000
63000000
81000000
7f000000
6d00fd00
87000000
8a000000
ec000000
d3fe0000
23000000
60000002
c4fe00fe
00010000
9eff0000
ac040000
75000000
81000000
7f000000
76000000
6d030000
f80100ff
3c00fefe
090004ff
50000000
12000000
81000000
a4000000
c5000500
480000fe
22fb00fc
00000000
77000000
9d000000
7f000000
7f000000
f8000000
7f000000
81000000
7f0000fe
d3000004
7c0000fe
af000000
7c000000
8a000000
7f000000
81fd0000
000000f9
7f000000
70000000
0800fb00
7f000400
5f000000
eb000300
48000400
f1000000
c7000000
e5000002
70000000
b80a0000
81ff0000
81010000
7f000000
f1050000
81010000
7f000000
c8000000
ad000300
2cfe0000
4800fa00
ba00fe00
11000002
5f000001
6d000000
d6000000
d2000000
7a00fd00
6c00fe00
81000000
52050000
6b060000
06fc0004
43000000
2f000000
81000000
7f000000
98000000
2cfd0000
de000000
f1000000
84000000
81000000
7f050000
7600fd00
5e000000
49000000
3bfb0000
e1000000
11000000
0f050000
3800fdfd
9800fe00
81000000
30000002
06000002
bb0000ff
2ffd00ff
7f010000
81010000
a1000000
47060000
a000fd00
b000ff00
d1000200
8a000100
7f00ff00
20000200
7f000205
fd000000
a1000000
84000002
ef000004
54050100
d500fc00
540000ff
ac0000fc
92000000
b0000004
81000001
4f000001
fd00fb04
a0000000
81000000
a4fdfd00
21000100
de000002
d5000000
08000000
1c000002
3c000000
81000000
00fe0000
12000000
00030000
63fd0001
7f0000ff
7f000002
7f000300
ac00fe00
1600feff
a3020002
defd0000
7f0000fc
3b000000
6d000000
c50005fe
ac000000
8903fb00
4a0000fe
91000000
fa000000
cb000001
810000fc
00000000
7f000000
940000ff
810000fe
37000004
77000000
75000000
7f000000
7f000000
b0020000
76ffff00
9f000402
7f000201
5b000002
5f020000
7000000c
d5020001
4ff70001
a0000000
05030200
a200ff00
df000400
92000000
a2fdfb00
b1000000
a3000000
df000000
2a000000
c6000000
97050000
2e000300
81000000
2f060000
48000000
81000000
47000000
a9000000
79000000
7f000000
87000000
7f000000
03000000
c6000000
81000000
9f000000
7f0000fe
7f000004
6aff00ff
e000fb01
96000000
6a000000
7f000000
a1000500
7f000000
7f000000
2e000002
56000002
93000000
1f000000
0f000000
87000000
39000000
a3000000
ae050000
7ffe0000
7f000000
39000000
81000000
890003ff
ac000007
37000000
dd000000
d2000000
fe000000
5e000000
7f000001
50050009
81fc0000
22000000
7f000000
b1000000
22000000
7f000000
7f000000
6300ff00
69000000
2d0000f9
210000fe
810000fc
a0000000
84fb0000
44fa0000
81000000
7f000000
52000301
1e00ff02
7f00ff00
6b000000
43000000
81000000
eb000000
c6000300
9e000000
7f000000
05000000
81050000
e0000300
ea000000
87000000
7b000000
00fe0002
4f000000
ae000000
15000000
1e00fb00
02000100
1c000400
d80000fe
00000000
a9000300
b9000200
03020000
deff0000
81000000
60000000
81000000
f8000000
7f000000
7a000000
06000000
af000000
77000000
54000000
ab000000
78fb0000
7f000000
3a030000
a0fc0000
81000000
ab000000
eb000000
81000000
88000000
7f000000
13000000
fe000002
fa000008
37000000
88000000
47000000
16000000
bd000000
44000000
86ff0500
45000000
00000000
81000506
e4000000
7a000002
7f000001
c7000000
a5000000
8a000000
51000000
81000000
8a0000ff
d7000001
bb0000fe
5e000001
900000ff
3afd0005
c5fe05fc
b1010000
20000100
a0000104
b000fc00
81000003
81000002
48000500
ad000000
810000fd
5300ff00
f100fc00
81000000
e0fd0000
e0000000
81000000
e2fa0000
00000002
c9000000
81000000
39000000
29000000
a0000300
9d000000
bd000000
00020000
61000000
81000000
ac0000f9
ac0000ff
81000001
d2000000
86000900
e1000000
b0000000
81000000
81000000
81000000
0d000000
7f000000
81000000
b4000000
00000000
ae000000
81000000
81000000
81000000
7f000000
00000000
81000000
bf000000
81000000
7f000000
f7000000
81000000
06000000
d2000000
9b000000
7f000000
03000000
81000000
d4000000
44000000
7f000000
aa000000
7f000000
15000000
55000000
81000000
7f000000
18000000
2b000000
81000000
81000000
7f000000
7f000000
7f000000
81000000
9e000000
81000000
81000000
b4000000
53000000
7f000000
1a000000
7f000000
02000000
51000000
30000000
be000000
f8000000
69000000
81000000
81000000
29000000
eb000000
f6000000
ce000000
7f000000
87000000
7f000000
7f000000
81000000
81000000
06000000
81000000
b2000000
7f000000
81000000
8c000000
81000000
68000000
7f000000
16000000
c4000000
7f000000
08000000
53000000
60000000
3c000000
7f000000
81000000
81000000
43000000
3c000000
81000000
7f000000
86000000
f6000000
fb000000
ac000000
7f000000
81000000
fe000000
7f000000
81000000
3f000000
e0000000
be000000
e1000000
02000000
3d000000
81000000
c3000000
7f000000
9e000000
81000000
81000000
8d000000
ae000000
50000000
3c000000
7f000000
81000000
00000000
81000000
81000000
e4000000
7f000000
19000000
c6000000
53000000
7f000000
88000000
81000000
2e000000
2a000000
b3000000
d9000000
00000000
b1000000
7f000000
a9000000
0b000000
43000000
9c000000
52000000
7f000000
81000000
81000000
8f000000
65000000
d2000000
7f000000
bd000000
81000000
bd000000
f5000000
18000000
bf000000
7f000000
e0000000
81000000
81000000
7f000000
d8000000
3a000000
d3000000
af000000
7f000000
81000000
ab000000
97000000
cf000000
0b000000
7f000000
81000000
7f000000
81000000
7f000000
54000000
87000000
f3000000
51000000
f3000000
52000000
84000000
be000000
fb000000
81000000
0d000000
bf000000
7f000000
52000000
53000000
7f000000
a1000000
e7000000
81000000
00000000
75000000
81000000
53000000
81000000
81000000
2e000000
81000000
7f000000
81000000
81000000
81000000
08000000
c5000000
81000000
81000000
57000000
81000000
61000000
7f000000
81000000
81000000
3e000000
fa000000
31000000
81000000
7f000000
f8000000
f5000000
7f000000
00000000
81000000
7f000000
62000000
8e000000
ad000000
4c000000
7f000000
88000000
79000000
08000000
00000000
c0000000
7f000000
81000000
65000000
eb000000
c5000000
43000000
81000000
c0000000
c6000000
81000000
7f000000
81000000
65000000
7b000000
7f000000
8e000000
81000000
03000000
7f000000
20000000
73000000
7f000000
81000000
7f000000
b4000000
81000000
81000000
81000000
81000000
05000000
7f000000
c8000000
7fff0000
0a000000
de000000
81000000
7f000000
81000000
81000000
7f000000
91000000
81000000
7f000000
a4000000
81000000
81000000
81000000
81000000
7fff0000
00000000
7f000000
81000000
a0000000
9a000000
7f000000
7f000000
81000000
25000000
30000000
bc000000
81000000
df000000
21000000
7ffe0000
81000000
7f000000
f3000000
22000000
72000000
5a000000
7f000000
8a000000
81000000
7f000000
7f000000
7f000000
7f000000
7f000000
81000000
81010000
b7000000
81000000
81000000
7f000000
3a000000
e2000000
1f000000
7f000000
81000000
81000000
7f000000
46000000
b0000000
75000000
a4000000
7f000000
8a000000
81000000
00000000
4a000000
7f000000
7f000000
0f000000
a4000000
5a000000
7f000000
cb000000
77000000
3a000000
e5000000
1c000000
81000000
1e000000
4c000000
c9000000
c8000000
7f000000
fb000000
4a000000
7f000000
4a000000
81000000
2f000000
7f000000
7f000000
7f000000
24000000
bc000000
cc000000
0f000000
81000000
c6000000
81000000
7f000000
b6000000
81000000
c5000000
0d000000
b3000000
4c000000
81000000
7f000000
2f000000
85000000
4e000000
f8000000
7f000000
f8000000
7f000000
81000000
e6000000
81000000
87000000
fb000000
fb000000
7f000000
81000000
a1000000
7f000000
b5000000
81000000
00000000
81000000
34000000
3b000000
a1000000
f8000000
59000000
7f000000
6f000000
1a000000
7f000000
24000000
00000000
7f000000
70000000
5b000000
7f000000
df000000
7f000000
81000000
7f000000
23000000
b3000000
7f000000
7f000000
30000000
02000000
fb000000
7f000000
7f000000
de000000
0d000000
c8000000
81000000
b6000000
00000000
87000000
60000000
36000000
c7000000
4d000000
b1000000
f8000000
8d000000
50000000
7f000000
90000000
df000000
81000000
81000000
38000000
f8000000
db000000
81000000
9f000000
7f000000
81000000
7f000000
5d000000
7f000000
7f000000
de000000
00000000
81000000
7f000000
7f000000
81000000
81000000
81000000
f5000000
7f000000
81000000
7a000000
e6000000
81000000
00000000
7f000000
e4000000
7f000000
81000000
65000000
f3000000
7f000000
6e000000
7f000000
81000000
81000000
77000000
7f000000
7f000000
86000000
e4000000
d0000000
81000000
7f000000
81000000
0f000000
81000000
81000000
37000000
81000000
81000000
7b000000
71000000
19000000
7f000000
0b000000
4f000000
19000000
81000000
9d000000
7f000000
03000000
f1000302
090000ff
53000000
81000000
fa000000
d0000000
ba000000
86000000
81000000
46020000
0ffc0000
ef000000
150000fd
040000fd
49000000
45000002
7f00ff00
97000200
0000fbfb
6c000000
78000000
23000000
b00002ff
96000101
6d0005ff
220000fb
440000fb
21030000
8a000000
81000000
5f000000
bc000000
81000000
35000000
56000000
93000502
36000000
b9000000
84000000
86000000
b9000000
7f000000
7f000000
be010000
6f000600
5100fe00
f8000000
14000000
f8000000
af0300fe
ef000000
81000000
6d0000fe
c8000000
81000000
0f000300
7f000000
7f000000
ef000000
5d000000
02000100
7600fc00
54000000
81030000
e1ff0002
1400ff00
d1000100
f100fc02
06000000
7f000000
7f000000
9f000000
77fb0000
21ff0000
d1010000
c7ff0000
c7010000
3d0000ff
2d0000fe
e5000000
2a020000
d2000000
7c05ff00
eb000000
ef000000
f8000000
bc000000
b1000000
1cfe00fc
14010001
81ff0000
81000000
ec00fbff
b80000ff
080000fc
9f00fd00
16000000
14000002
87000000
76000000
810000fe
7f0000fc
75000500
7f000000
3c000002
81000000
7fff0000
81000000
ee000000
cafa0000
2a000000
d4000000
81000000
d7000000
f1000000
fa000000
ba000000
81000000
98000000
7f000000
d20000fb
210000fe
9d000000
70000000
2c000000
5cff00fc
d4040000
7f040000
7f000000
81000000
7f000000
a4000000
7cfd0000
f1000000
c8000000
03000000
e4fe0000
2c010000
1e000000
7ffd0000
5eff00fe
9f050000
43010000
81000005
9f000000
e3000000
81000000
d2000001
f10000fa
6a000000
81fd0000
d5000000
81020000
eb030000
12010000
49000000
200000fe
9ffd0002
2b0000fe
540000fe
fb000000
60000000
ac0000fe
fa000301
7ffd0003
1cfd00fd
bb000000
43000000
c7000002
a4000000
df000000
69000000
39000300
eb020000
9e010000
dd010000
91000000
89000000
11000000
81000000
dd000000
76000000
61000000
63000202
8103fe00
df000100
7bfb02ff
7f00fe01
c500fb01
5e000000
9e000000
81000000
7f000000
81000000
7f000000
81000000
81000000
25000000
4a000002
81000001
24000000
81000000
bc000000
7f000000
81000000
8d000000
60000000
7f000000
2e000000
6f000000
f5000000
7f000000
47000000
88000000
70000000
b6000000
fa000000
ca000000
e4000000
7f000000
7f000000
81000000
7f000000
33000000
7f000000
81000000
77000000
81000000
81000000
7f000000
7f000000
dc000000
9d000000
fa000000
81000000
4a000000
7f000000
7f000000
9f000000
7f000000
7f000000
81000000
ce000000
50000000
22000000
81000000
45000000
8a000000
7f000000
81000000
60000000
a5000000
7f000000
7f000000
81000000
