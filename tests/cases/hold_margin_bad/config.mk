export HOLD_SLACK_MARGIN      = 10
