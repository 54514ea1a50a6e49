00000003
0000014a
0000014a
0000014a
00000000
00000040
00000000
