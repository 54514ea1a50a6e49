00000003
00000001
00000001
00000001
00000000
000000ff
00000000
