03
04
07
07
07
08
09
0b
0d
0c
0d
0d
11
10
12
13
12
15
15
17
16
17
1a
1b
1b
1b
1d
1e
1f
1f
22
21
23
25
24
25
25
27
27
29
29
2c
2c
2c
2f
2f
2f
2f
03
05
07
06
07
08
0b
0b
0b
0d
0f
10
10
12
12
12
14
15
15
17
19
18
1b
1b
1b
1e
1e
1e
20
22
23
24
26
27
27
28
28
2a
2a
2b
2b
2d
2f
2f
2f
31
33
33
07
08
09
06
08
08
09
0c
0a
0c
0c
0c
0c
0e
0f
0f
10
10
10
12
13
12
12
14
14
16
17
16
16
16
18
18
19
1a
1a
1c
1c
1c
1d
1e
1f
20
1f
20
20
21
20
21
05
05
06
08
09
0a
0c
0b
0c
0e
0d
11
11
11
14
13
16
17
18
18
1a
1a
1a
1d
1c
1e
20
21
23
24
25
24
25
26
2a
2b
2c
2b
2d
2f
30
2f
30
33
33
35
36
37
04
04
05
07
07
0a
09
0a
0b
0d
0d
0d
10
0f
10
13
14
14
15
15
15
18
18
18
1a
1a
1d
1c
1d
1f
1e
1f
22
22
24
24
26
26
28
27
28
28
2a
2b
2d
2e
2c
2f
05
05
04
06
07
07
07
07
09
09
09
09
0b
0b
0c
0e
0e
0c
0d
0d
10
10
0f
12
10
10
11
12
14
14
13
14
14
17
18
18
17
18
19
1a
1a
1a
1b
1b
1e
1e
1d
1e
03
04
05
06
05
06
08
08
0b
0c
0b
0c
0e
0f
11
10
11
12
15
15
15
16
17
19
1b
1b
1c
1d
1f
21
21
22
22
23
26
25
28
27
29
28
2b
2c
2d
2e
2e
30
31
32
04
05
06
06
06
09
0b
0a
0c
0d
0e
10
11
14
14
14
16
19
17
19
1b
1b
1e
1d
20
20
21
23
24
24
26
29
2a
29
2c
2d
2c
31
31
31
34
33
34
36
38
3a
3b
3a
01
02
05
06
07
08
09
0a
0b
0d
0c
0e
0f
10
12
14
14
16
17
17
19
1a
1b
1d
1d
21
21
23
24
25
25
27
28
29
2b
2c
2e
2d
2e
30
32
33
35
34
37
37
39
39
03
04
07
08
08
09
09
0b
0c
0f
0e
0f
12
14
12
16
16
17
18
19
1b
1c
1b
1d
20
1f
21
23
23
26
25
27
26
28
29
2b
2b
2e
30
31
30
30
31
33
34
38
36
38
04
02
04
06
07
07
08
07
08
0a
08
0c
0c
0c
0c
0e
0d
10
10
11
11
11
12
14
15
14
14
17
17
18
16
18
1a
1b
1a
1c
1d
1d
1d
1d
1f
1e
1f
22
21
21
24
22
01
02
02
03
05
06
09
09
0b
0a
0e
0c
0e
10
0f
13
14
14
14
17
17
19
19
1a
1c
1d
1e
21
22
21
23
25
25
26
26
29
2a
29
2b
2e
2e
30
30
30
33
35
34
37
