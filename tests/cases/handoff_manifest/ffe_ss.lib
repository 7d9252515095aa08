library (ffe_ss) {
}
