080113f2c04200b4
00fe77c680cd832f
00ff1c3390df7c81
00013420f07b0000
00fe97dc1079824e
00ff43f2df87fef5
00ff8bcb4f28c343
0001140def177e10
00ff1bf130307c67
00fe640c40003ef2
00007be18fcdbdbf
00fea4352fc67f63
00fef4000093bf10
0000ec386f7740d8
00ff50000f834211
00ff9bf0ef35837c
00010400008c0235
00009fdd8fcb7f5c
00feeff4208a0000
0000dbef4f7a40b6
00fd38000f1dbf14
0002f00000e6bdeb
0002683a20db834a
00037c38ff7d3dad
00fcec1eb0d9fc99
0002a034dfba41fb
000357f68fbe7df8
00fc90116f257c65
0003a0000fda0393
0002abe16f1ffc91
00031be1d090be0e
00032fe04fbd00e6
00fce4227f71436f
00fcac23cf350262
00fd4ff4ef27024a
0002dbdfe00000e1
00fd5c38e0003f34
00026022b02d01f7
00fd0036703a3e15
00fca3f240003ccb
00049bdb50ea80f3
00fb1bf08f773e01
00faa7db70d5bcbd
00faafc5a094ff10
0004dc2510e3c24b
000557e1cf1fbccd
00fb880cb085c0d9
00049c34b0cf43ac
00fb2fca4f2abc56
00fb18000f717c70
00056fcb50000376
000498000045832e
00fa7822e092ff41
0005800f609180af
0005940000003ca4
00059beee07ec000
000573dd40e700e4
00fa6824504501e7
00faf42060e5c35f
000523e160003f30
00f9102390e90000
0007400000e1bcb4
00067bf3a0ea7ca2
0006dfe1af808336
00f897e060780343
000773f43f213e07
00f90c3370793c93
0007443a60df421e
00f89fdf6f6943a7
0006fbf5efda0262
00f8c3e1ef25423e
0006b3df902e433c
00076c33efd940ed
0006dfc5a0388259
00f998000fc7ff20
00f8ac115fbf8000
0006cff00091434d
00077809a03fbc60
000748000f30fdeb
00f88c39802afc9b
0009001e20e84253
00f663c90f6d00c8
000898107f2a3f2b
00086c0000d1be06
0008b3c8cf263f40
0008e3e15f2d3c92
00f677e02fc0fde7
00f68c387f18bdf3
0008efc76088c252
00f6a3ca90cdc36f
0008e3e010d23db5
0008c01fb0790380
00099befcfc540c4
00094be20f240389
00f6e00e7fba4000
00098c0df07d7c6e
00f663ef00e800a1
0008d00000d48000
00f673f3bfd9c000
0008680a80dc4356
00f4c8000fc77cac
00f487ddff6c7efc
00f4fbe0a0443dfd
00f4e833508a839e
000b04000f883db2
00f51820c0003c6c
00f537dd7f1f3c89
000a7c00008a821a
000b2422a0e8bda3
000ae4333f320000
00f567f0500000a2
00f4fff2d0d4bf0c
00f47bc68f6fff13
000b9fc580000203
000b67cb4fc0038e
00f58bf1e0e33cc1
00f5543470e2036e
00f4e0000f34ff66
000a93e1f0d47c88
00f5181f6029bcd5
00f2a80bcfd14096
000c80000041c346
000d9fcbc0443f2f
000c73f1e0cc439b
000cc3eeef750000
00f2c01f9f18bdec
00f2f022903f839d
000c63c9c0923f15
000d73f49045c215
000c77f0d032ff39
00f2d3da3031835a
000da3c9100000ae
000d4000008f4000
00f38810400001f8
00f368214f85c227
00f277c88f174000
000cf038508f420b
00f367cc20e940dd
00f33838efd58244
00f2c0383000020a
00f187df3f7ebde3
000e73f05f333f69
000f8bc820d63f34
000f8fdcbf6c3cc8
000f2435500001f9
00f133f39f1fbe05
000f27ef103a3c74
000f9032d0d68201
000f882230894239
00f077f05fd7c22a
00f13fda1f32c114
000efbc730003e04
00f17835df803f2e
000f0feebf1d8390
00f063efaf2a7c54
00f190000f6a00f5
000ee03300427de1
000f600df0dcfc5d
00f08838c0dafc62
00f103cad080ff35
00ef0c000f1e01f8
00eee8000f2300a2
001113f650003da1
00ee9bf18fbb3f2e
00eebbdbbfcc433e
001154000087c000
001133f3007a0000
001093dbc0887ccc
0010b43620d6439a
00115c20ffcfbf4a
00eefff1207c00db
00ef941f90d97cad
0010cbe0a0000000
00ee881f603dfca2
00ee97efc0d97dde
00111bf1afcc7f64
00106821bf6a81f4
0010600b2079c33c
0010940d20000377
001073c85f1f81e5
001333efafc83f01
00ece3cc10003cbb
0012c3da9f81fe14
00133c251039fdc3
00ed0c000f76fca0
00ecdbf3702ec361
0012b3db7084c24d
0012c81f3f71bf03
001363e11f29037e
0013381ed0003e15
00130823100001f6
00ed083a907abdb9
0013180f502e80b2
0013582070003e15
00ed53e1ff1ac000
00ec800d9f1d7dae
001287ef5fbabc8f
0012bc00008f8237
00ed680000003e1c
00ec9c36ffd00344
00eaf823b085035c
0015181f40e03dab
00eb7fda90000239
0015600c5f17c21a
00146fdfc0e70000
0015803350d70345
00eb7c0d6f78c368
00152420b07a0239
00149fcbcfc7be09
00ea67f680918375
0015880b80283c93
0014c3dacf75837e
00eac01f802d80a3
00eac81e9fd98233
00159800008401fb
0014e7c770000000
0014aff56028bc9e
001473c56fc28208
00154c1e50794387
00156fdf807fbf5a
00e91c0f50003c57
00e8b3f20f2a7dce
00178c000fbebf05
00e950381f2083a0
001783da6fce3cc1
001747c8b07ac35f
00e950000037824b
00e89be1ef6b3de1
00e923df4089835d
00170ff16088439b
0016780000d10254
0016780b8f74c354
00e903dd30e67c73
0016f00e30003dcc
00e94c10d0927f3a
00e9740c4fc27ddc
00e8f0000fc5833e
00e953f49f853c7c
00e8a3f15f7a4000
00e93810f041bc6b
00000c3630447cb9
007ffc20c0dd438c
001f40391f21be16
00e0c02300d53cc6
001f43cb5f6f4365
00b1e0338037c381
008007e0ef3443a5
008003f2b0003d9e
00fff40000000000
008007dfd0e84000
007ffc37af807db2
001f40212f31fcbf
00000010408d8378
00000c371fbffc84
00e0c0391fca7f49
040003c990dcc24d
090b03cb10780000
01f51fdd0037bf67
01f4741090d97dd3
01f484365f1b7da8
010b1c1e40003ca2
01f46bcbef794375
010ac4228f3340f9
010b6fdb402d83a6
01f4abf2d02e023a
010b9409c084fe02
01f4b837603f4357
01f4ebefd07d821d
01f567c9c0ccfda9
010abfca4fd43cca
01f54fcd4fc5433e
01f4ec24ffc87efb
01f4a03abf71ff18
010aa4000087432a
010a88000f277c6f
010b4c34f0318000
010cb03430908350
010d7fdff02c40d4
010d0c099f2e8000
01f27035e0000000
01f31ff67f2a034d
010ca3ef90e53e0a
01f294381fd77f24
01f2f7c6e0003f3d
010c97f6a082c24b
010d63da603b0246
01f2d0228fca80ab
01f32823df82fcc7
010d883510003f24
010c9422cfbf4373
010cbc0000357c83
01f337c900003dfd
010d8434e0e37c98
010d83dfd095c10b
01f387df9f774203
01f28bcbbf304330
010f080ba03680d6
010efc0ab02dbdad
01f0abf0bf7cc3a9
010e6c000f1dbf40
010f800c5f23410e
01f0bfd9f09800a7
01f07c379f85c201
01f1900f00d44114
01f1803acf354395
01f168213025bc71
01f0dc0a602d0000
01f0f80d60893e13
01f12fe0204580ed
010e97db508a8000
010f83e1a0d980c3
010e67f2b0880395
01f12c000fcb0000
01f153c9b026832d
01f0ac000fc78364
01f11bf480818258
011097cc00cb00ea
011098369f20bcc1
01119c20b0003da5
01106c3a8f767c7f
01ee7ff250447f55
0110bc0d1f2700f3
01eefbcab0e30000
01107824008980e2
011064250f6eff34
01ef03f470d780aa
01ef07e070000367
01ee77c890e94000
01108bccc0e07c8e
01117fdf9fc14000
01ee83de60000000
011068000f6a80ad
0111043a103c41f3
01ee73cc80d7fdd3
01eea81e102fc1e4
01ef4bc720000368
0112d7da60860000
01ed88239f6840ba
01ed4bcc4078c21b
01ec63ef0fc6c000
01ed2c20407cfdd7
01ed7037f0003f16
011277cd208e00f4
01135bc7af2ebc5f
01133fcd00df3f4a
0112d3cbb0d67cd6
01126bf2e0003dd7
0113983630e60370
01ed780c402ebe0c
01ed1c343fc90000
01ed700dc02dbcc0
0112bbca80867c8c
0112b3f63097c333
01ecb7de6fd9ff03
0112dfdc603080a6
01136bf25f877cb9
01147bdb00003efc
01eab3db00003c73
01158bcc40938000
0114a00a00928372
011520217fcc0098
0114882590000000
01ea7fcca03503ab
01eb6fdcb0cd0114
01eb4c1edfcd7f2d
0114643a407a3e10
01eb981ef02a7e1c
011578000034c246
0114cc0d80d0befd
01152ff5efbfc0ba
01ea73e1ff67fda4
01eb3c337f1d7ddf
01eaa410ffc48000
01eb1032ef883de2
0114d7ef3f2fc246
011583c640003eff
01e977cac0878099
01e87c376f7e838f
011763cc3f848108
0116d7f3df2b4224
0116c435cf74836e
01e8cfde80363e1d
01e94bcb70933dbd
05173c25c0003f00
0a15841e5fcf0103
02eb2fef70eb032c
02eb6fda60d94000
02158437bf690000
021504383fd44000
0215700ddf880366
02eab834d02a40dd
02ead400003a034a
02ead81f2f7ac209
02146ff2c0377ca0
0214a3c940984241
02159bc8503f3db9
02155bf0e000025d
02eabc23bf2ffcb2
02146bf59087c0a7
021527de0f16fcb0
02158bdb5fbcfda6
02eb1c10e0e5032c
0214c7c7d045fcc2
02155c1edf857de0
0216b8399fd63f26
02178c0e5f2341fd
02e87bee9fbbbf23
0217542090e040cf
02177039c030423f
02172fe040da40d9
0217a3dfef15421b
02174c1f7fc0fef8
02e957c86fd5ff56
02e973f62f81fc8d
021663cb30d97dd4
02e8f40eaf15c359
0217983ac029c35e
02e967c86080bf1d
02e880000f183ca8
02e89fc6c080ff61
02e887cb60410262
02e8c0346f6eff10
021694103095bf64
0216cfeeafce4000
0200002060003eef
020003dd2fbf810f
02800422d041be15
028003c81fcd825c
02fff42200458113
024e2023af6f7cc1
021f4020efd581fe
020003de9f2b8000
027ffff28f1d3c95
02b1e3c6803d4253
027ffc2530cdbca4
02000c0f10000000
0280000a0fbec000
020003c8307b40b7
021f402120277df5
027fffcc00834214
02000c000037c000
020003c630363ee8
028000000043833a
02000c261fc480af
0200ebeeff828224
020073ca6038fcc6
02ff10343042c384
02fee01fc0da00e4
0201301ee02aff3e
0200840c2f743ccd
0200700b008a40a1
02fe8c20bf6a0357
02011c000f69ff07
02ff8ff5903efdc4
02fee3f040338381
020177c870ce7ddf
0200cc0000e57c6f
020137deb044832d
02ff7fc8ff7e4332
02ff2bdc0f2b4382
02fe880dbfc2ff30
02ff8c1ff03e422c
0200ac00008dfdf8
02ff63c68026ff32
02027838ff2f4000
02fd540baf7b3e1d
02030bded0343da4
02fd28393000032a
02fce41ec0003c79
0202b3dddf2a3cb4
02032bdf909403a5
020363deff2d024c
02fd483350000111
02fc63eeff868000
02fc9bdda0000000
0202ec1e7f7f80d7
0203500d10e57dad
02fd27dd3036c385
0202f00a3f2bc09b
02038434500000a5
020344000fd880c9
020333e030eac24c
02fc6bde9f178204
020347cc9043fdc6
02052bf0afda4000
02fa6836f0e73f09
02fad7f4802f8000
02fa77e1d07bff00
02fb0010408641f7
02fb33db7f6a8110
02047032dfd581ec
02059010c0003f13
02fb680c6fc0bc68
0205a3cbbfd741e1
02fb3fccffbe81e2
020597f6afbbbcaa
0204b836a0000000
02052036608f432e
02fb7fe0804580c5
020530000f21c000
02050420f0003ef3
0204bfdf20d7bdc7
02fb87cccfd07dc3
020523dc8fcc41e7
02078be1a03301e5
02f8e0243f2f7caa
02f8c825c08c8351
02071c0c607dbf44
0206fc2200e9809c
0206c83820000000
020663f28037c392
06f86bccc0dcc34d
