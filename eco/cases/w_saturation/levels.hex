007f817f
007f8181
3c818181
007f7f00
7f647f7f
8cc08100
0081817f
9d008100
9e817f7f
00818181
00816481
b281647f
007f0081
c27f0081
007f8181
00018100
86816400
7c7e817f
617f8100
007f7f81
00817e81
ad7f7f81
007f7f7f
6581817f
00810081
00810081
00818100
00017f00
787f7f7f
00c00000
9e7f8181
007e7f81
617f817f
00817f00
007f8181
00648100
00c07f7f
75817e81
0064817f
707f7f81
00648100
00818100
007f817f
83648181
007f7f81
a47f8100
00817f81
9481817f
0081007e
00008100
35648181
007f817f
00816481
67817f7f
00818181
3d01817e
007f7f7f
00017f7f
a0817f81
7b817f81
727e6400
00818181
007e8181
cc018100
817f8181
817f817f
7f810081
8101817f
817f0081
7f7f0000
81818181
817f8181
8181817f
7f7f817f
81818181
7f810000
7f7f007f
817e8181
7fc00081
81817f7f
817f7f00
81c07f00
81810081
81810081
81818181
7f817f81
8101817f
81818100
81810000
81818100
81818181
7f810081
7f7f7f81
7f817f00
7f00817f
8181007f
81818100
81818100
7f7f8181
817f8181
7f810000
7f817f81
7f018181
7fc00000
7f7f0000
7f007f00
7f7f8100
7f7f8181
8164817f
817f8100
81810081
81817f81
8181007f
7f7f7f81
81818100
817f817f
81008100
7f817f00
7f810081
81818181
7f818100
81818181
81817f00
817f0000
7f7f817f
817f817f
7f817f00
817f7f81
00817f7f
007f7f7f
737f7f7e
00817f81
007e7e7f
007f007f
ac7f7f7f
0081007f
00018181
007f7f81
007f7e7f
3ec0817e
007f0000
507f817f
007f817f
00817f7e
6e007f81
00648181
7ac07f7f
7a81817f
00818164
0081817f
a27f647f
00817f81
00817f7f
7e818181
00007f81
937f7f81
7881817f
5b818100
00817e7f
627f8100
00817f7f
9d818181
92c0817f
00c07f7f
007f6481
4f00817f
00817f7f
9181007e
00817f7f
4364817f
007f647f
00817f81
72818181
00818181
7a818181
00817e81
62817f7f
007e7e7f
00640000
54817e00
00017f81
7781817f
0081817f
007f817f
3a810081
007f8181
4a818100
00817f00
897e8181
8c818181
00017e00
96818181
81817f81
817f8181
817f007f
7f817f7f
817f8181
7f7f0081
7f7f8100
817f0000
8181007f
81818181
81817f81
817f7f81
81817f81
7f818100
7f817f7f
7f007f7f
81007f00
817f0000
817f007f
81818100
7f818181
7f01007f
817e7f81
7f7f7f81
817f007f
7f7f7f81
81817f81
7f007f7f
81010000
7f81817f
817e0000
81817f00
7f810081
817f817f
7f810081
8181007f
81818181
7f7f8181
817f7f00
81818181
817f8181
817f7f81
7f817f81
7f817f00
8181817f
7f817f81
7f7f8181
81818181
7f008100
8101817f
7f010081
817f0081
8101007f
817f7f81
817f007f
81810000
81818181
81017f00
7f7f8181
7f818181
7f810000
8100817f
81810081
8181817f
6c81817f
00818181
90817f81
757f8181
007f7f81
747f8181
00817f81
bb81817f
0081817f
00817e7e
00817f81
917f647f
007f8100
937f8181
007f817f
0081817e
77018181
007f7f7f
76c07f7e
0081007f
007f7e81
bf7f007f
007f8164
00818181
647f817f
007f0081
007f8181
cb818181
00c0817f
0081007f
82818100
00647e7f
96817f00
007f8181
00c00000
00816481
00000081
66017f7e
9e640081
007f8181
44010064
00818100
517e7f7f
00817f81
6e7e007f
00008181
787f7e00
007f7f81
a681817f
007e7f81
a2647e81
0081817f
00818181
0081007e
417f817f
007f7f81
00817f00
00817f81
00818100
00818100
5a648181
00818100
87810081
007f7f01
81818181
817f7f81
8100817f
817f817f
7f817f00
7f7f7f81
81817f00
81810000
7f007f81
8181007f
81818181
7f7f817f
8101007f
7f7f8181
7f810081
7fc07f00
7f81817f
7f7f0081
817e7f81
8181007f
81810081
817f007f
8181817f
7f7f0081
817e817f
7f817f81
7f7f7f00
817f7f00
7f64817f
817e7f81
81818181
7f7f7f7f
817f0000
7f818100
7fc08181
7f818181
81810081
7f818181
7f81817f
81007f00
81818181
7f818181
7f7f8181
7f7f0000
817e7f81
7f7f7f81
7f818100
817f0081
81810000
81818181
817f8100
81007f00
817f8100
81007f7f
81007f7f
81817f81
81817f81
8181007f
81018181
817f8181
7f7f8181
817f8100
7f81817f
7f7f7e7f
