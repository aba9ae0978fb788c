06df92b0ac8468eb847f52acc780b0c0343a70e76f4866df55721bd3bb5f4766  build/flow/final.def
593d793620b74e1129e2280f6749fda1238be78e7791ef91d08bdc9a26a24975  build/flow/final.v
