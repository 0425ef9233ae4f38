s/waiting & (~waiting + 3'd1)/~waiting \& (waiting + 3'd1)/
