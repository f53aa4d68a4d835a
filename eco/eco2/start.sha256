4fe87667356655449bf51729d315ea631e9139af038bce9b6b220119d5fa3934  build/tpg_strip/final.def
215425ba23e9d2ea8c71b8976d58ffbdf0567a5feb849f7a8ff5487102941d3e  build/tpg_strip/final.gds
6e32c47d4ad665b26619ab5e9daabd05d68fe7aaba6440ba487bcace4bef9ac1  build/eco1/final.def
5f49eb58ad01e6608764bb58a687927042a80276ddb18508ded50a5c3caf2309  build/eco1/final.gds
