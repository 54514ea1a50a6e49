00000003
00000010
00000014
00000018
00000004
0000001e
00000322
