# Release 1.1's signed-off files (runs/release-1.1.rst), as its commit f397f2a builds them: the
# starts of revision B. make check-release-1.1 holds a rebuild to them.
4f38bf1004b8eeee96180c3e02f6368a88a85b5dd431cf68e9df6f5642114c92  build/ffe_lane/synth.v
fc1fe3a948aea3c9a2c4f936135f9d640a36c555cdbfaa990ed3eab5b087a9e6  build/ffe_lane/final.v
79a7f94799762330b799ffea89f72d1a1eacbf0d0807ac332ace2a8caae3eb36  build/ffe_lane/final.def
18356a767bbe6fc5c6949cc6f9509252a08499fedd71e6cb73cbba78ac7ec2bc  build/ffe_lane/final_filled.gds
77406238d916994448d97aed7a7227870cd6ca2784fa831a2987e88a59d1df7b  build/demod_chip/synth.v
cf78cf5a4a38e1018d64180366ce56666aa9203c7efcb105d1c09cbb7819cc64  build/demod_chip/final.v
a11a8a4985db11c1af833e3b342b59de1c1262e3e73c10c6d26074e8607264d4  build/demod_chip/final.def
7d86f4bd52828d8e65c6645d75db92f3beccaf3b19c623825faa617aecc8f972  build/demod_chip/final_filled.gds
e64cd5cb2b501fc6b3a11db61cf8fec8e08344ef2fbc7466cdbe51a17a57c508  build/demod_chip_2l/synth.v
b5b5e3386d6fab67b226a519251fda29f3bfebc6816b5cc1c82a10160c205e34  build/demod_chip_2l/final.v
3aebe54272b63c08eed592e39b304d5bef9b4361290e801ae3224bc8998d165c  build/demod_chip_2l/final.def
c1d13af6da974635a84f55608ca5e58d412537dd8b7f039feaf6dbb5fb156f16  build/demod_chip_2l/final_filled.gds
