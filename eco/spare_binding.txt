# -----------------------------------------------------------------------------
# spare_binding.txt : spare cells and rewired pins of release 1.4
# -----------------------------------------------------------------------------
# One line a pin. The old net must be on the pin in release 1.3's routed top,
# or the ECO stops. A new net named eco_* is made by the ECO. "-" is an
# unconnected output. Net names are those of the routed top's netlist, and
# the last column says what each carries.

# Write to ID completes with an error
# The reply's error term gains select_id & command_write, in the spare AO21
# of the west cluster, and the error register's next-state gate reads it.
# instance            pin  old net              new net              carries
spare_west00_ao21     A1   spare_west00_low     _03670_              select_id
spare_west00_ao21     A2   spare_west00_low     _06566_              command_write
spare_west00_ao21     B    spare_west00_low     _06521_              error term of release 1.3
spare_west00_ao21     Y    -                    eco_reply_error      error term with a write to ID
_10982_               A2   _06521_              eco_reply_error      next state of response_error
_10982_               A3   _06521_              eco_reply_error      next state of response_error

# ID reads 0x50435303
# Data bit 0 of a reply gains select_id: the spare inverter and NAND2 of the
# same cluster make _03672_ | select_id from the inverted select_id.
# instance            pin  old net              new net              carries
spare_west00_inv      A    spare_west00_low     _03672_              bit 0 of release 1.3's reply data
spare_west00_inv      Y    -                    eco_reply_data0_n    that bit, inverted
spare_west00_nand     A    spare_west00_high    eco_reply_data0_n    that bit, inverted
spare_west00_nand     B    spare_west00_high    _01920_              select_id, inverted
spare_west00_nand     Y    -                    eco_reply_data0      bit 0 of the reply data with ID 0x50435303
_08133_               A3   _03672_              eco_reply_data0      next state of response_data[0]
