00000040
00000003
0000000c
00000014
0000001c
00000006
00000028
00000333
00000340
00000001
0000000c
00000014
0000001c
00000006
00000028
00000333
