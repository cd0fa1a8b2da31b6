# The BIST collars' registers are equal in every SRAM's collar, and merged they drove all ten
# macros' BIST pins from one place (3.13 ns on A_BIST_EN). Kept, each collar stays by its macro
setattr -set keep 1 {*mbist_collar*/t:$*dff*}
