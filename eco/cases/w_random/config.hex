00000003
0000000a
00000007
00000006
00000002
000000c6
00000000
