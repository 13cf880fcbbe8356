level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,commit,date
hitbuf_bank,synth,1,0,,,,2733,a8de215,2026-12-23
hitbuf_anyhit,synth,13,0,,,,936,a8de215,2026-12-23
hitbuf,synth,5,0,,,,2170,a8de215,2026-12-23
hitbuf_anyhit,place,141.6,0,,,,1104,b740c3e,2026-12-23
hitbuf_bank,place,45.4,0,,,,3254,b740c3e,2026-12-23
hitbuf,place,-31.9,-125.2,,,,3532,b740c3e,2026-12-23
hitbuf_anyhit,place,33.9,0,,,,1102,18f611e,2026-12-23
hitbuf_bank,place,35.5,0,,,,3000,18f611e,2026-12-23
hitbuf_bank,cts,1.8,0,10.1,,,3187,18f611e,2026-12-23
hitbuf_bank,cts,18.0,0,10.0,,,3109,8a990cc,2026-12-23
hitbuf_anyhit,cts,10.2,0,10.2,,,1164,8a990cc,2026-12-23
hitbuf_anyhit,global_route,9.7,0,10.6,28,,1177,8a990cc,2026-12-23
hitbuf_anyhit,route,,,,,no access to 188 register file pins,,8a990cc,2026-12-23
hitbuf,place,28.5,0,,,,4495,8a990cc,2026-12-23
hitbuf_anyhit,finish,13.1,0,10.2,28,410,1177,8a990cc,2026-12-23
hitbuf_bank,cts,16.5,0,10.3,,,3126,058f3b3,2026-12-23
hitbuf_bank,global_route,10.2,0,11.7,5778,,3179,058f3b3,2026-12-23
hitbuf_bank,route,,,,,no access to 1258 register file pins,,058f3b3,2026-12-23
hitbuf_anyhit,cts,16.8,0,10.4,,,1206,058f3b3,2026-12-23
hitbuf,place,40.6,0,,,,4474,058f3b3,2026-12-23
hitbuf,cts,21.9,0,6.6,,,4865,058f3b3,2026-12-23
hitbuf_bank,global_route,-14.1,-18.6,11.0,6003,,3183,058f3b3,2026-12-23
hitbuf_anyhit,route,,,,28,436,1206,1cc5c4d,2026-12-23
hitbuf,global_route,,,,123473,,4865,1cc5c4d,2026-12-23
hitbuf_bank,route,,,,6980,13816,,dd22f14,2026-12-23
hitbuf_anyhit,place,37.4,0,,,,1156,c5acea1,2026-12-23
hitbuf_anyhit,cts,0.1,0,10.0,,,1214,c5acea1,2026-12-23
hitbuf_anyhit,global_route,5.6,0,11.2,20,,1224,c5acea1,2026-12-23
hitbuf_bank,place,37.6,0,,,,3035,c5acea1,2026-12-23
hitbuf_bank,cts,17.2,0,10.2,,,3134,c5acea1,2026-12-23
hitbuf_bank,global_route,3.8,0,13.6,5110,,3175,c5acea1,2026-12-23
hitbuf,place,-22.3,-22.3,,,,4656,c5acea1,2026-12-23
hitbuf,cts,-112.2,-112.2,4.4,,,4756,c5acea1,2026-12-23
hitbuf,place,-10.9,-10.9,,,,4375,c5acea1+regions,2026-12-23
hitbuf,cts,-130.0,-478.8,10.0,,,4811,c5acea1+regions,2026-12-23
hitbuf,global_route,,,,33992,,4811,c5acea1+regions,2026-12-23
hitbuf_anyhit,route,,,,20,380,1224,4799b58,2026-12-23
hitbuf_bank,route,,,,9178,4336,3213,4799b58,2026-12-23
hitbuf_bank,route,,,,4465,2431,3188,4799b58+density0.55,2026-12-23
hitbuf_anyhit,finish,8.8,0,7.7,443,419,1215,b4f3159,2026-12-23
hitbuf,cts,14.2,0,10.2,,,4189,d17d959+chains by band,2026-12-23
hitbuf,global_route,25.4,0,10.8,1,,4430,d17d959+chains by band,2026-12-23
hitbuf,cts,17.3,0,8.2,,,4197,9f05aa6+chains by band,2026-12-23
hitbuf,global_route,11.5,0,11.6,1,,4434,9f05aa6+chains by band,2026-12-23
hitbuf_anyhit,global_route,4.4,0,11.1,443,,1215,2576b77,2026-12-23
hitbuf_bank,global_route,0.7,0,12.3,6253,,3235,2576b77,2026-12-23
hitbuf_anyhit,route,,,,443,419,1215,2576b77,2026-12-23
hitbuf_bank,route,,,,6253,2946,3235,2576b77,2026-12-23
hitbuf_anyhit,global_route,31.7,0,11.0,0,,1208,53d1c5c,2026-12-23
hitbuf_bank,global_route,7.6,0,11.4,757,,3167,53d1c5c,2026-12-23
hitbuf_anyhit,route,,,,0,411,1208,53d1c5c,2026-12-23
hitbuf_bank,route,,,,757,1227,3167,53d1c5c,2026-12-23
hitbuf_anyhit,route,,,,0,0,1208,5a7ebaa,2026-12-23
hitbuf_bank,route,,,,701,0,3167,5a7ebaa,2026-12-23
hitbuf_bank,route,,,,595,0,3192,35bc083,2026-12-23
hitbuf_anyhit,finish,14.0,0,10.0,0,0,1233,798d585,2026-12-23
hitbuf_bank,finish,19.4,0,8.5,519,0,3200,798d585,2026-12-23
hitbuf_anyhit,finish,18.9,0,11.0,0,0,1243,194b8c0,2026-12-23
hitbuf_bank,finish,18.6,0,7.9,515,0,3209,194b8c0,2026-12-23
hitbuf_anyhit,finish,13.9,0,11.0,0,0,1243,28ca706,2026-12-23
hitbuf_bank,finish,19.6,0,8.4,515,0,3209,28ca706,2026-12-23
hitbuf,finish,26.3,0,6.2,1,0,4194,1bda08f,2026-12-24
hitbuf,eco,26.3,0,8.5,,0,4154,6715238,2026-12-24
hitbuf_bank,finish,15.7,0,8.8,516,0,3300,1c2f27b,2026-12-24
hitbuf,finish,43.5,0,12.6,3,0,4319,1c2f27b,2026-12-24
hitbuf,global_route,-581.9,,12.4,,,4590,1c2f27b,2026-12-24
hitbuf,global_route,-866.4,,12.3,,,4561,1c2f27b,2026-12-24
hitbuf,finish,21.9,0,9.0,3,0,4330,e670579,2026-12-24
hitbuf,finish,37.3,0,7.2,7,0,4270,4025beb,2026-12-24
hitbuf_bank_1200,global_route,-40.7,-2473.2,11.8,,,3294,14868ef,2026-12-24
hitbuf_anyhit_1200,global_route,-4.9,-181.9,10.1,,,1276,14868ef,2026-12-24
hitbuf_bank_1200,finish,-16.5,-1218.7,11.4,,0,3266,14868ef,2026-12-24
hitbuf_bank_1200,finish,-16.9,-1457.7,11.0,,0,3262,14868ef,2026-12-24
hitbuf_bank_1200,finish,6.9,,8.7,,0,,743a14d,2026-12-24
hitbuf_anyhit_1200,finish,6.5,,10.3,,0,,743a14d,2026-12-24
hitbuf_1200,finish,17.1,0,4.4,3,2,,743a14d,2026-12-24
hitbuf_bank_1200,finish,-1.3,-2.0,10.6,778,0,3316,440aa87,2026-12-24
hitbuf_anyhit_1200,finish,0.2,0,8.0,1,0,1272,440aa87,2026-12-24
hitbuf_1200,finish,7.4,0,6.5,,0,,440aa87,2026-12-24
hitbuf_1200,finish,9.1,0,8.6,0,0,4243,6cbc57e,2026-12-24
hitbuf_1200,finish,0.8,0,11.5,,0,,60b379a,2026-12-24
hitbuf_bank_1200,finish,11.1,0,10.9,771,0,3303,60b379a,2026-12-24
hitbuf_anyhit_1200,finish,0.2,0,8.0,1,0,1272,60b379a,2026-12-24
hitbuf_1200,finish,6.5,0,3.1,2,0,4236,60b379a,2026-12-24
hitbuf_bank_1200,finish,9.1,0,10.3,794,0,3301,f45c1e6,2026-12-24
hitbuf_1200,finish,5.5,0,5.1,,0,,f45c1e6,2026-12-24
hitbuf_1200,finish,-9.2,,9.4,,0,,f45c1e6,2026-12-24
hitbuf_1200,finish,2.1,0,10.1,5,0,4261,0263042,2026-12-24
hitbuf_bank_1200,signoff,21.5,0,10.8,794,0,3301,c49894e,2026-12-24
hitbuf_anyhit_1200,signoff,16.8,0,8.2,1,0,1272,c49894e,2026-12-24
hitbuf_1200,signoff,16.0,0,10.0,5,0,4261,c49894e,2026-12-24
hitbuf_bank,signoff,25.3,0,15.4,,0,3316,6fce03d,2026-12-25
hitbuf_anyhit,signoff,50.2,0,7.7,,0,1282,6fce03d,2026-12-25
hitbuf,signoff,27.6,0,5.5,,0,4412,6fce03d,2026-12-25
hitbuf_revb,signoff,27.6,0,9.9,,0,,6fce03d,2026-12-25
hitbuf_bank_1200,signoff,31.6,0,14.7,,0,3331,6fce03d,2026-12-25
hitbuf_anyhit_1200,signoff,16.9,0,9.8,,0,1303,6fce03d,2026-12-25
hitbuf_1200,signoff,3.6,0,8.8,,0,4369,6fce03d,2026-12-25
hitbuf_bank_metalfix,signoff,25.3,0,15.4,,0,3316,a78419f,2026-12-25
hitbuf_anyhit_metalfix,signoff,50.2,0,7.8,,0,1282,a78419f,2026-12-25
hitbuf_metalfix,signoff,27.6,0,5.5,,0,4412,a78419f,2026-12-25
hitbuf_revb_metalfix,signoff,27.6,0,9.9,,0,,a78419f,2026-12-25
hitbuf_1200,finish,-46.7,-77.3,9.9,,0,4387,6fce03d,2026-12-25
hitbuf_1200,finish,2.4,0,9.9,,0,,6fce03d,2026-12-25
hitbuf_1200,finish,-0.9,,10.2,,0,,6fce03d,2026-12-25
hitbuf_1200,finish,1.1,0,10.4,,0,4408,dfae7e9,2026-12-25
hitbuf,finish,39.0,0,7.1,,0,4403,dfae7e9,2026-12-25
hitbuf_bank,signoff,25.3,0,15.4,,0,3316,e43c1f0,2026-12-25
hitbuf_anyhit,signoff,50.2,0,7.7,,0,1282,e43c1f0,2026-12-25
hitbuf,signoff,27.6,0,5.5,,0,4412,e43c1f0,2026-12-25
hitbuf_revb,signoff,27.6,0,9.9,,0,4368,e43c1f0,2026-12-25
hitbuf_bank_metalfix,signoff,25.3,0,15.4,,0,3316,e43c1f0,2026-12-25
hitbuf_anyhit_metalfix,signoff,50.2,0,7.8,,0,1282,e43c1f0,2026-12-25
hitbuf_metalfix,signoff,27.6,0,5.5,,0,4412,e43c1f0,2026-12-25
hitbuf_revb_metalfix,signoff,27.6,0,9.9,,0,4368,e43c1f0,2026-12-25
hitbuf_bank_1200,signoff,31.6,0,14.7,,0,3331,e43c1f0,2026-12-25
hitbuf_anyhit_1200,signoff,16.9,0,9.8,,0,1303,e43c1f0,2026-12-25
hitbuf_1200,signoff,4.8,0,9.9,,0,4408,e43c1f0,2026-12-25
hitbuf,finish,18.6,0,2.9,,0,4419,dfae7e9,2026-12-25
hitbuf,finish,24.2,0,9.1,,0,4399,3c5311b,2026-12-25
hitbuf,finish,35.7,0,9.9,,,4344,3c5311b,2026-12-25
hitbuf,finish,24.1,0,11.2,,,4402,3c5311b,2026-12-25
hitbuf,finish,4.4,0,11.2,,,4401,3c5311b,2026-12-25
hitbuf,finish,31.7,0,7.4,,,4429,7356d60,2026-12-25
hitbuf_bank,signoff,25.3,0,15.4,,0,3316,7356d60,2026-12-25
hitbuf_anyhit,signoff,50.2,0,7.7,,0,1282,7356d60,2026-12-25
hitbuf,signoff,41.5,0,6.9,,0,4428,7356d60,2026-12-25
hitbuf_revb,signoff,41.5,0,8.6,,0,4375,7356d60,2026-12-25
hitbuf_bank_metalfix,signoff,25.3,0,15.4,,0,3316,7356d60,2026-12-25
hitbuf_anyhit_metalfix,signoff,50.2,0,7.8,,0,1282,7356d60,2026-12-25
hitbuf_metalfix,signoff,41.5,0,6.9,,0,4428,7356d60,2026-12-25
hitbuf_revb_metalfix,signoff,41.5,0,8.6,,0,4375,7356d60,2026-12-25
hitbuf_bank_1200,signoff,31.6,0,14.7,,0,3331,7356d60,2026-12-25
hitbuf_anyhit_1200,signoff,16.9,0,9.8,,0,1303,7356d60,2026-12-25
hitbuf_1200,signoff,4.8,0,9.9,,0,4408,7356d60,2026-12-25
hitbuf_bank,signoff,26.5,0,10.8,,0,3294,db6bb9c,2026-12-25
hitbuf_anyhit,signoff,46.5,0,10.3,,0,1287,db6bb9c,2026-12-25
hitbuf,signoff,38.5,0,9.9,,0,4315,db6bb9c,2026-12-25
hitbuf_revb,signoff,38.5,0,9.9,,0,4255,db6bb9c,2026-12-25
hitbuf_bank_metalfix,signoff,26.5,0,10.8,,0,3294,db6bb9c,2026-12-25
hitbuf_anyhit_metalfix,signoff,46.3,0,10.3,,0,1287,db6bb9c,2026-12-25
hitbuf_metalfix,signoff,38.5,0,9.9,,0,4315,db6bb9c,2026-12-25
hitbuf_revb_metalfix,signoff,38.5,0,9.9,,0,4255,db6bb9c,2026-12-25
hitbuf_bank_1200,signoff,43.0,0,9.6,,0,3347,74064ce,2026-12-25
hitbuf_anyhit_1200,signoff,16.6,0,7.3,,0,1302,74064ce,2026-12-25
hitbuf_1200,signoff,26.3,0,7.6,,0,4444,74064ce,2026-12-25
hitbuf_bank_r32,finish,6.5,0,13.1,34,0,2175,6f617c0,2026-12-25
hitbuf_r32,global_route,25.1,0,10.8,2,,4113,6f617c0,2026-12-25
hitbuf_bank_r32,finish,6.5,0,13.1,34,0,2175,cb369e7,2026-12-25
hitbuf_r32,finish,23.1,0,6.8,,43,4076,cb369e7,2026-12-25
hitbuf_r32,finish,35.5,0,9.9,1,0,4085,1b8f6ae,2026-12-25
hitbuf,finish,39.5,0,7.0,5,0,4385,cb369e7,2026-12-25
hitbuf_bank_r32,global_route,8.9,0,10.9,72,,2154,b09b3df,2026-12-26
hitbuf_bank_r32,finish,8.8,0,15.1,,0,2170,b09b3df,2026-12-26
hitbuf_r32,global_route,14.1,0,12.5,2,,4198,b09b3df,2026-12-26
hitbuf_r32,finish,40.0,0,7.2,,0,4198,b09b3df,2026-12-26
hitbuf_bank_r32,signoff,44.9,0,14.8,,0,2170,b09b3df,2026-12-26
hitbuf_anyhit_r32,signoff,46.5,0,10.3,,0,1287,b09b3df,2026-12-26
hitbuf_r32,signoff,91.7,0,5.1,,0,4198,b09b3df,2026-12-26
hitbuf,finish,50.4,0,-15.2,,0,4481,b55a79d,2026-12-26
hitbuf,finish,5.4,0,3.1,,0,,a6697fa,2026-12-26
hitbuf,finish,50.4,0,10.3,,0,4532,02c3980,2026-12-26
hitbuf_r32,finish,35.2,0,11.0,,0,4017,02c3980,2026-12-26
hitbuf_1200,finish,-11.3,-25.2,10.8,,0,4396,b55a79d,2026-12-26
hitbuf_1200,finish,-11.6,-11.6,10.8,,0,4398,633ac5a,2026-12-26
hitbuf_r32,signoff,46.3,0,10.0,,0,4017,02c3980,2026-12-26
hitbuf_bank_r32,signoff,44.9,0,14.8,,0,2170,02c3980,2026-12-26
hitbuf_anyhit_r32,signoff,46.5,0,10.3,,0,1287,02c3980,2026-12-26
hitbuf_bank,signoff,26.5,0,10.8,,0,,633ac5a,2026-12-26
hitbuf_anyhit,signoff,46.5,0,10.3,,0,1287,633ac5a,2026-12-26
hitbuf,signoff,94.7,0,9.4,,0,4532,633ac5a,2026-12-26
hitbuf_revb,signoff,84.4,0,9.4,,0,,42bf2b5,2026-12-26
hitbuf_bank_1200,signoff,43.0,0,9.6,,0,,42bf2b5,2026-12-26
hitbuf_anyhit_1200,signoff,16.6,0,7.3,,0,,42bf2b5,2026-12-26
hitbuf_1200,signoff,20.7,0,10.0,,0,4398,42bf2b5,2026-12-26
hitbuf,signoff,94.7,0,9.4,,0,4532,cbd916c,2026-12-26
hitbuf_metalfix,signoff,94.7,0,9.4,,0,4532,cbd916c,2026-12-26
