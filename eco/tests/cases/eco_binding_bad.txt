# -----------------------------------------------------------------------------
# eco_binding_bad.txt : binding whose old net is not on its pin
# -----------------------------------------------------------------------------
# The error term's gate reads _06521_ on A2 in release 1.3's routed top, not
# the inverted select_id, so the ECO must stop before it rewires anything.
# instance            pin  old net              new net              carries
_10982_               A2   _01920_              eco_reply_error      next state of response_error
