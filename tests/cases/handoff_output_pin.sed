# a timing model in which the stall input has become an output
/^    pin("stall") {$/,/direction/s/direction : input;/direction : output;/
