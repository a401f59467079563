/^ *1\.73 *slack (MET)/d
