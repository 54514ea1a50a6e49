02
04
05
06
06
08
09
0a
0c
0c
0d
10
10
11
13
13
13
17
17
18
19
1c
1b
1d
1d
1f
20
20
21
23
25
25
26
28
28
29
2a
2d
2c
2d
2e
2f
31
33
35
34
35
36
04
04
05
08
07
0a
0b
0b
0c
0f
0e
10
11
11
14
14
15
16
16
18
1b
1a
1e
1d
1d
1e
22
22
22
23
25
27
27
28
28
2b
2c
2d
2e
2e
2f
30
31
34
35
35
36
38
05
05
05
05
05
05
07
06
05
06
05
06
09
08
08
07
09
08
0a
08
0b
0b
0b
0c
0a
0b
0a
0d
0d
0c
0e
0c
0e
0e
0f
0e
0e
0f
11
10
0f
10
0f
12
10
10
13
11
01
01
02
03
04
07
06
07
08
0a
0a
0b
0b
0c
0c
0e
0f
11
11
11
13
13
15
16
18
17
1a
19
1c
1c
1b
1e
1d
1e
1f
22
20
23
23
25
25
25
28
28
28
2b
2c
2b
03
04
02
04
03
05
03
04
06
05
05
06
06
07
09
0a
0a
08
0a
0b
0b
0b
0a
0c
0d
0c
0d
0f
0e
0e
10
0f
11
10
10
10
12
11
12
12
12
14
14
13
16
15
17
14
02
05
05
07
06
07
07
09
0a
0b
0b
0b
0b
0e
0e
0e
0e
0f
11
13
13
14
15
14
15
17
16
18
19
1a
19
1a
1c
1c
1e
1e
1f
21
21
21
21
22
25
24
25
26
27
28
04
03
05
06
06
05
07
06
09
09
08
09
0c
0b
0c
0d
0b
0d
0f
0d
0e
10
10
11
10
13
14
14
14
15
14
17
16
18
19
17
1a
1a
1a
19
1c
1c
1b
1c
1d
1d
1f
21
06
08
07
09
0b
0c
0e
0d
10
11
10
11
14
16
16
16
18
1a
1a
1b
1d
1f
1f
21
20
22
24
25
27
28
26
29
29
2a
2c
2e
2f
2e
30
31
34
34
34
36
36
37
3a
3c
01
03
05
06
06
06
0a
09
0c
0c
0e
0e
0f
11
12
14
14
16
16
19
18
1b
1d
1b
1f
20
21
20
23
24
25
27
28
29
2b
29
2b
2d
2e
30
31
32
33
35
35
37
38
38
04
05
06
06
08
08
09
08
0a
0c
0b
0d
0d
10
12
11
13
14
14
16
16
16
19
18
19
1a
1c
1e
1e
1e
20
20
21
22
23
25
26
28
28
29
28
29
2a
2d
2c
2d
2e
31
04
05
05
06
07
08
08
09
0a
09
0a
0b
0c
0c
0d
0e
0e
0f
0d
0f
11
12
12
12
12
14
14
13
13
17
16
15
19
18
19
1a
19
1a
1a
1c
1c
1d
1c
1d
1e
1d
1f
22
04
03
03
05
04
04
04
05
06
08
06
08
07
09
08
09
0b
09
0b
0b
0c
0d
0b
0e
0d
0f
0d
0e
0e
0e
0f
0f
10
12
12
12
13
14
12
13
15
13
15
16
17
15
17
17
