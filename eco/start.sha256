422421311d7d2184b06f70ca5a92140302bf2f94a84af2dedf92d4b883f7f217  build/flow/final.def
04608f40e55a8dfc030937ab5a9a7f439a951963d3214ec44d4ef647c1015a43  build/flow/final.v
