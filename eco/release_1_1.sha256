# sha256 of the release 1.1 layout (commit 267a904), from a clean build of that commit; paths under build/
727fccb818f1155ad5c7400a39f7d6cb541c2bbec25cd9565fb7fef8c18ecea4  export_slice/final/export_slice.gds
ec6e62035c91556de50016a962a5c55045043e046156b470a0864de96d275124  flow_exporter/final/flow_exporter.gds
fb4971cb72bafd770dbd4138d866451d62b2e40329fc4968a0ef7d8ed292af01  export_slice/final/export_slice.def
360e3eb02c4fccf77a98e2df025a3b5405bab9527c25dc44e179d8ed27ae1eb9  flow_exporter/final/flow_exporter.def
