02
03
04
04
04
06
06
07
09
09
0a
0d
0c
0d
0f
10
0f
10
11
12
12
15
15
16
17
18
18
19
1d
1c
1e
1f
20
20
21
22
21
24
24
26
27
28
28
2a
2a
2a
2d
2d
03
03
05
06
07
06
07
07
0a
09
09
0a
0a
0c
0e
0f
0f
0e
11
0f
11
10
12
12
14
14
15
16
15
17
19
19
18
19
1b
1a
1c
1e
1e
1d
1f
20
1f
21
21
22
25
24
05
04
05
06
07
08
08
09
09
09
0b
0c
0d
0d
0d
0e
0e
0f
11
0f
12
12
11
13
12
13
13
16
16
17
17
17
19
18
19
19
1b
1a
1b
1c
1d
1d
1e
1f
21
22
22
21
04
03
03
04
06
07
06
06
08
07
07
06
09
09
09
0a
0a
0a
0a
0a
0b
0b
0a
0a
0d
0b
0b
0d
0b
0c
0d
0e
0c
0d
0f
10
0f
0f
0f
0f
10
0f
10
11
10
11
12
13
07
07
07
0b
0c
0c
0e
0c
0f
11
12
14
14
14
17
16
19
18
1b
1c
1e
1d
20
21
20
23
24
23
26
27
27
29
2a
2a
2c
2d
2d
2e
31
31
34
34
37
35
38
3a
3b
3c
05
08
08
0a
09
09
0a
0c
0d
0f
0f
0f
12
12
14
14
15
14
15
15
18
18
18
19
1d
1c
1d
1d
1f
20
1f
21
23
25
25
25
26
28
29
27
29
29
2b
2b
2d
2c
2d
2f
03
04
04
07
07
08
09
08
0a
0b
0c
0d
0f
0e
0f
11
12
13
13
15
14
17
17
18
1a
1b
1c
1d
1e
1d
1f
20
1f
22
22
24
25
26
27
28
28
28
2a
2b
2b
2d
2c
2e
04
05
03
05
05
05
07
08
09
08
0a
0a
09
09
0a
0b
0c
0a
0c
0d
0d
0e
0d
0f
0f
10
10
10
0f
10
13
13
12
14
14
13
15
13
14
15
15
15
15
16
17
19
1a
19
07
07
09
08
0b
0c
0c
0c
0f
10
10
10
12
12
12
14
15
17
16
1a
18
19
1a
1c
1d
1d
1f
1f
20
23
23
22
26
25
26
27
28
29
29
2a
2c
2e
2f
30
31
30
32
32
01
03
03
02
05
05
06
07
07
09
0b
0a
0b
0d
0d
0f
0f
11
10
13
14
15
15
15
16
18
1a
1a
1a
1c
1c
1e
1d
20
20
20
21
22
23
25
24
26
27
28
28
2b
2b
2d
04
07
07
09
0a
09
0c
0d
0d
10
11
12
12
12
13
15
17
16
18
19
1b
1a
1d
1e
1f
1e
1f
23
23
23
25
26
27
27
2a
2a
29
2c
2d
2f
2e
30
32
33
34
33
35
36
01
02
06
06
08
09
0a
0c
0c
0c
0f
0f
10
11
14
16
15
17
19
1a
1c
1c
1f
1e
21
22
23
23
26
27
27
29
2a
2c
2c
2e
2e
31
31
33
35
37
38
37
3b
3a
3b
3d
