# TIMING LIBRARIES
define_corners slow fast
read_liberty -corner slow $env(SLOW_LIB)
read_liberty -corner fast $env(FAST_LIB)
foreach lib $env(MACRO_SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $env(MACRO_FAST_LIBS) {
    read_liberty -corner fast $lib
}
