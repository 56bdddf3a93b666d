# ----------------------------------------------------------------------------
# missing_pin.sed  Port lvl_valid without its pin shape
# ----------------------------------------------------------------------------
# expect check: lvl_valid has 0 pin shapes

/^    - lvl_valid + NET /{
    N
    N
    N
    s/\n.*/ ;/
}
