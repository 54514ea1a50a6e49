04
04
05
08
09
08
09
0c
0e
0f
0e
11
12
13
12
15
16
17
1a
18
1a
1d
1d
20
1e
20
23
23
26
27
27
28
29
2b
2b
2c
2d
2e
2f
31
33
33
36
35
38
38
39
3b
01
02
02
03
03
05
04
05
06
05
06
08
08
06
08
09
07
07
09
0a
09
0b
0a
0c
0b
0c
0b
0d
0c
0c
0d
0e
0f
0f
10
10
0f
0f
11
10
12
12
13
12
12
13
14
12
02
02
03
05
03
05
05
07
06
08
08
07
09
07
09
09
0b
09
0a
0a
0b
0d
0d
0d
0d
0d
0f
0e
0e
0e
10
12
12
13
13
13
11
14
15
15
13
16
15
15
17
16
18
16
01
01
02
04
05
03
05
07
07
08
08
09
09
09
0a
09
0a
0b
0a
0c
0b
0e
0e
0f
10
10
10
11
0f
12
11
12
14
12
13
16
16
14
16
15
18
18
18
1a
19
19
1a
1a
05
07
08
09
0a
0c
0c
0f
0f
0f
11
13
14
14
14
16
18
1a
19
19
1c
1d
1e
1f
1f
21
22
24
23
26
25
27
27
2a
2a
2b
2d
2e
2f
2f
33
31
34
34
36
38
38
3a
02
03
04
05
05
05
06
08
09
0a
09
0b
0d
0e
0d
0f
10
10
11
11
14
13
16
17
16
16
18
1a
19
1a
1b
1c
1f
1e
20
20
1f
21
22
22
23
24
27
27
28
28
2a
2a
02
03
04
02
03
04
04
06
07
07
08
08
08
09
09
0b
0b
0b
0c
0f
0e
11
0f
11
12
12
12
13
13
16
16
17
18
19
1a
19
1a
1b
1d
1d
1e
1c
1e
20
1e
1f
20
21
05
06
08
07
08
09
09
08
08
0a
09
0a
0a
0b
0d
0b
0b
0d
0c
0d
0d
0f
0f
10
0e
0e
10
0f
0f
12
12
10
12
11
11
13
14
15
15
14
13
16
16
15
16
16
18
17
07
08
07
0a
0b
09
0b
0c
0e
0f
11
10
13
13
14
14
15
16
18
18
18
19
1a
1b
1d
1f
20
1f
20
22
22
22
23
26
26
26
28
28
2b
2b
2a
2c
2c
2e
30
31
32
32
02
03
04
07
08
07
08
0b
0c
0c
0d
10
10
12
13
12
13
14
17
15
19
1a
19
1b
1d
1c
1e
20
21
20
23
24
25
25
25
26
2a
29
2a
2b
2e
2f
2e
31
32
32
32
33
03
03
04
07
08
08
08
0a
0a
0b
0c
0e
0f
10
11
13
13
13
15
16
17
18
19
19
1b
1b
1d
1d
1f
1e
22
20
24
24
23
24
25
27
27
28
2a
2c
2b
2c
2c
2d
31
31
03
01
02
03
04
05
03
05
04
07
07
06
07
07
07
07
09
0a
08
0a
09
0b
0b
0b
0b
0a
0b
0d
0c
0e
0e
0e
0d
10
0e
0f
11
11
0f
11
11
13
13
13
12
14
13
15
