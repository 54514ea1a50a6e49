00000002
0000000a
00000012
0000001a
00000004
0000003c
00000222
