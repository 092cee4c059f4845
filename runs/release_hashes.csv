# Release 1.0, commit 5d1e9d5, make gds final-timing b0 THREADS=8 in a clean clone. GDS and SPEF are hashed with their write dates left out.
revision,file,sha256
a0,6_final.def,005c7963c41a073a486b6b4ceed092611e8907880a5d8f0fff85eeb03dd0c5d2
a0,6_final.gds,a9d62ddc1f1ca847d713f163c92c38bedf35b2c2a6222a5d7edc2c6749d7cd45
a0,6_final.v,3cea4a96941f27adb4b0b27bc70b1a0c9fdf51e815b5944de95eab8356e763ab
a0,6_final.spef,fe2307594c48feb851c1e657385f1fff7ace16a9c197d3fabd133553c84c7244
b0,7_b0.def,d0b25d8e49ac5d40f7f90a9afd68c23590bdd35db6aee11245dde6e5fbf0d4b7
b0,7_b0.gds,5c19fbc0493bac4d2001af317890c09448ae96716e9128881c03e6894888b902
b0,7_b0.v,ae7c692a744845b74048bfd30ff6f6d7f2d9ef7a62e357acc7c229c726205f69
b0,7_b0.spef,d94143e8dfc5e05361979c9df515ad0e7c3a2db2838a4cd467d67ef4b0a5d8bf
