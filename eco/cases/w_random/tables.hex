03
03
05
07
07
07
09
09
0a
0c
0d
0e
0e
11
10
12
13
14
14
15
18
18
18
1a
1a
1a
1b
1c
20
20
21
22
22
24
23
26
27
27
27
29
2a
2c
2d
2c
2e
2e
2e
31
03
05
06
05
06
07
09
0a
0a
0c
0e
0e
10
10
12
12
12
13
14
17
16
17
1a
19
1b
1c
1c
1e
20
21
23
23
23
26
26
26
27
27
2b
2c
2d
2c
2d
2e
2f
32
31
32
05
06
08
09
09
0c
0c
0d
10
12
13
12
14
17
15
1a
1a
1a
1c
1c
1f
1f
22
22
25
25
27
27
28
2a
2c
2e
2f
2f
31
32
32
36
36
36
39
3a
3c
3c
3c
3f
3f
3f
03
06
07
05
06
07
09
09
0a
0a
0d
0d
0d
0e
0f
12
11
12
12
15
13
16
16
18
18
1a
19
1b
1c
1d
1c
1d
20
20
21
20
23
22
24
24
25
27
27
27
28
28
2b
2a
05
03
04
06
05
06
08
07
09
08
0b
0a
0b
0d
0b
0d
0d
0d
0f
0e
10
10
12
10
11
12
13
14
15
14
14
17
18
18
16
18
19
1a
1a
19
1b
1b
1e
1d
1d
1f
20
1f
06
08
07
08
0b
0c
0c
0d
11
12
12
15
15
17
16
19
19
1a
1b
1c
1f
21
21
22
24
24
26
26
27
2a
2a
2b
2c
2e
30
31
31
33
33
35
35
38
38
39
3b
3a
3c
3e
03
03
05
05
07
09
0b
0c
0c
0e
0e
0f
10
11
13
15
14
16
18
1a
18
1b
1d
1c
1e
1f
22
22
22
25
24
26
28
29
29
2c
2e
2f
2e
2f
30
31
33
35
35
38
38
39
05
06
06
08
08
0a
0d
0d
0e
0e
10
10
12
14
15
15
18
18
18
1b
1a
1b
1e
1d
20
22
23
22
23
26
27
27
29
28
2a
2a
2d
2f
2f
2f
31
33
33
35
34
37
39
3a
06
07
09
0a
0d
0f
10
11
11
13
15
17
17
18
19
1d
1c
1e
20
21
22
26
26
28
2a
2b
2d
2e
30
32
31
35
34
36
38
3b
3c
3c
3d
3f
3f
3f
3f
3f
3f
3f
3f
3f
01
02
03
02
03
04
04
05
03
06
04
06
06
05
07
06
07
08
07
09
08
09
0a
0a
09
09
09
09
0a
0c
0a
0b
0b
0d
0e
0d
0e
0e
0c
0f
0e
0e
0e
10
0f
11
10
11
03
03
05
06
05
06
05
07
07
09
0a
08
0a
0a
0b
0a
0d
0c
0e
0e
0d
10
10
11
10
10
12
12
11
13
15
14
14
17
15
17
18
16
18
19
1b
1c
1a
1b
1b
1c
1d
1e
04
03
05
08
06
09
09
0a
0b
0e
0d
10
12
11
13
14
15
16
18
18
1a
1b
1b
1c
1f
1e
20
22
21
24
23
26
28
29
29
2c
2b
2b
2d
2e
31
31
34
34
36
37
37
39
