03
05
06
07
07
07
0a
09
0c
0b
0d
0e
0d
10
0e
0f
12
12
12
14
14
16
17
18
18
19
19
1a
1a
1b
1c
1f
1d
20
1f
20
21
21
24
25
24
26
27
27
2a
29
29
2b
07
08
06
06
08
09
09
09
08
09
09
0a
09
0a
0b
0c
0c
0d
0d
0c
0c
0b
0c
0e
0f
0f
0e
0f
0f
10
10
10
11
12
12
10
12
13
12
13
13
14
15
14
14
15
16
16
05
07
06
07
08
0a
0a
09
0a
09
0d
0d
0d
0c
0f
0f
0f
0e
10
10
11
13
13
11
12
13
13
15
16
14
17
18
16
18
18
18
18
19
1a
1c
1d
1a
1d
1e
1e
1f
1e
1f
00
02
03
04
05
04
05
06
06
07
09
0b
09
09
0c
0c
0c
0e
0f
10
11
11
11
11
14
14
15
15
16
17
19
19
1a
1a
1b
1d
1b
1d
1c
1f
21
20
21
22
21
22
24
25
02
04
03
04
07
06
07
08
09
0c
0c
0c
0f
10
10
12
11
14
15
15
16
16
19
1a
1a
1b
1c
1e
1e
1f
22
21
21
23
24
24
26
27
29
29
2b
2a
2e
2d
2f
31
2f
32
03
03
04
04
05
04
05
05
06
07
08
0a
0b
0b
0c
0b
0b
0c
0d
0f
0e
0e
12
11
12
12
14
13
13
16
16
16
18
16
18
19
19
1a
1b
1a
1d
1b
1f
1d
1f
20
21
1f
05
04
04
07
06
09
08
0a
0b
0d
0e
0d
0f
11
11
10
13
14
14
15
14
18
17
17
1a
1b
1c
1d
1d
1e
1e
1e
20
21
23
24
23
24
26
27
26
26
28
29
2b
2c
2d
2d
07
05
06
07
07
0a
09
0c
0c
0c
0c
0c
0f
0f
10
11
0f
12
13
12
13
13
13
15
15
16
16
18
17
18
1a
19
1a
1c
1d
1e
1d
1f
20
20
20
20
20
23
24
22
25
24
04
07
08
09
0a
0b
0b
0d
0e
0f
12
13
14
16
15
18
19
1a
1c
1b
1e
1e
1f
21
20
23
25
26
25
28
2a
2b
2c
2d
2e
2f
31
30
32
35
35
36
37
38
3b
3c
3d
3f
01
04
02
03
05
07
09
08
09
0a
0d
0c
0e
10
11
12
13
14
15
18
18
19
1a
1c
1b
1c
1e
1e
21
22
22
23
26
26
28
29
29
2a
2b
2c
2d
2e
30
30
32
35
33
36
06
05
08
0a
09
0b
0d
0c
0e
10
12
10
11
13
16
15
16
18
19
1a
1b
1e
20
20
1f
22
23
24
27
26
29
2a
28
2b
2c
2c
30
31
31
31
33
33
37
37
37
3a
3b
3a
05
06
06
08
08
08
0a
0b
0b
0d
0b
0c
0d
0d
10
10
12
11
13
14
15
13
15
17
16
16
18
19
1a
19
1c
1d
1c
1e
1d
1d
1f
1e
21
21
22
22
24
23
23
25
27
26
